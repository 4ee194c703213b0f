clean-signoff-29: release 1.6's flow from an empty build, and a bound on antenna repair's reroutes
=================================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` from an empty build in a fresh clone of commit 7117f5d, whose flow files are
those of 1fa2861 (release 1.6's flow), with a ``build`` link in the checkout and the default ``BUILD_ROOT``, on the
machine of clean-signoff-28 (15 cores, 48 GB). Times are UTC on 2026-12-27. The run started at 08:56, beside the
sign-off runs of release 1.6 on clean-signoff-28 (b)'s build.

The partition
-------------

The partition came out as the first two builds of clean-signoff-28: 16,647 cells at global route (setup +0.076 ns at
ss), 16,651 routed with no router marker or antenna violation, in 15 minutes. Its sign-off, beside the top's flow::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

``lock`` had nothing to compare in a clone outside the project's folder. Setup +0.527 ns at ss, hold +0.112 ns at
ff, 24.936 mW.

The top's global route
----------------------

The clock tree read setup +0.250 ns at ss and hold +0.120 ns at ff. The global-route stage took 3,721 s, nearly all
of it in antenna repair:

=====  ===================  =======  ==================  =======
Round  Violations at start  Jumpers  Left after jumpers  Diodes
=====  ===================  =======  ==================  =======
1      1,057                864      598                 2,478
2      285                  221      159                 745
3      102                  57       63                  275
4      51                   19       34                  203
5      32                   15       20                  107
=====  ===================  =======  ==================  =======

The stage's log stood still from 09:39, after the third round's diodes, until about 10:12, when the fourth and fifth
rounds followed, and the stage ended at 10:25. Sampled with gdb during the stall, the process was in FastRoute's maze
routing (``mazeRouteMSMD``) under ``GlobalRouter::updateDirtyRoutes``, called from ``repairAntennas``: the reroute of the nets that the round's diodes and their legalisation had changed, which
works at congestion up to the iterations of the last ``global_route`` call (50 by default). The stage ended with 10
antenna nets and setup -0.552 ns at ss (clean-signoff-28 (b): 13 nets, -0.600 ns)::

    sync_bank 5_1_global_route: cells 21561 (207298 um2), ... ss_100C_1v60 setup wns -0.552 tns -2.193 hold wns 0.122,
        ff_n40C_1v95 setup wns 3.605 hold wns 0.112

A global route of ``4_cts`` with no congestion iterations at all (``-congestion_iterations 0 -allow_congestion``,
a probe) put most of its overflow in the band just above the partitions (y = 600 to 700 um, x = 1,000 to 2,000 um),
where the partitions' pins and their buffers stand; most of the rest crossed macros, where the pattern route has no
capacity.

Route and final
---------------

The route stage's detailed routes left 80, 18, 9 and then 5 antenna nets (631, 233 and 113 diodes between them) and
no router marker. ``6_final`` read setup -0.005 ns and hold -0.107 ns at ss, hold -0.012 ns at ff.

The ECO's first round started at 11:20 with setup -0.267 ns at ss with the partition outputs at their budgets, hold
-0.158 ns against the block's mean, 585 slew and 61 capacitance violations at the ECO's margin and 5 antenna nets.
Its edit session put 113 new cells in, resized 232 and routed 632 nets again (release 1.6's run: 59, 222 and 518).
Its first detailed route took 70 minutes beside other runs (the probe below and its partition) and left 60 antenna
nets; the second, after their 296 diodes, began with 4,121 violations in its first iteration and was still at 88
in a late iteration at 13:41, when the run was left to end with the session. Release 1.6's own first ECO route
session, five detailed routes with 209, 42 and 30 diodes, had taken 34 minutes. The cause of the difference was not
traced.
The far-sink rule moved two antenna diodes on clock leaf nets to nearer leaves as if they were clock pins; in release
1.6's run it moved one diode twice.

A bound on the reroutes (5f7a739)
---------------------------------

The stage was run again by hand on the same ``4_cts`` (8 threads), with an empty incremental pass ahead of
``repair_antennas`` that sets 10 congestion iterations and ``-allow_congestion`` on both. It took 636 s:

=====  ===================  =======  ==================  =======
Round  Violations at start  Jumpers  Left after jumpers  Diodes
=====  ===================  =======  ==================  =======
1      1,057                864      598                 2,478
2      284                  195      179                 866
3      129                  79       81                  420
4      65                   46       42                  250
5      48                   23       30                  199
=====  ===================  =======  ==================  =======

16 antenna nets were left and setup read -0.713 ns at ss. The first round is the same as the run's; from the
second on the reroutes differ. The worst path ran from ``u_correlator_3``'s ``scan_out[1]`` to the port
``scan_out[13]`` through five placement-repair ``buf_4`` with up to 23 loads and 1.2 ns of slew; the next from
``u_island_1/u_resampler`` into its queue through ``place3795``, whose net carried 17 diodes on one ``D`` pin.

A timing repair after the diodes (``repair_timing -setup -hold`` with the stage's margins, on a copy of that
database) took setup from -0.710 to +0.101 ns with 5 buffers and 24 resized cells, but the incremental global route
after it stopped with GRT-0183 (heap underflow in 3D maze routing) on ``net3795``, so that repair is not in the flow.

The route stage after the bounded stage, by hand at 6 threads (56 minutes): 92, 14, 9 and then 4 antenna nets (791,
238 and 91 diodes), no router marker; ``6_final`` setup -0.039 ns and hold -0.173 ns at ss, hold -0.025 ns at ff.
The partition's stage with the change, on clean-signoff-29's partition ``4_cts`` at 8 threads, gave the same
placement, netlist (DEF) and global-route guides as the run's own.

``make BLOCK=sync_bank gds THREADS=6`` then started the ECO on that database (the partition, rebuilt from its global
route with the change at 8 threads, gave views equal to the run's); it was stopped in its first route session to
leave the cores to clean-signoff-29. No ECO or sign-off has run on main's flow.
