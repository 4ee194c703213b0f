clean-signoff-2: make signoff from an empty build, and release 1.0
==================================================================

``make signoff`` ran at commit 0f31708 from an empty ``build/`` (a fresh worktree whose ``build`` links to an empty
folder), at the pinned 8 threads, from 22:52 to 00:37 (105 minutes of wall time, with a trial sign-off and CI
running beside it for part of that time). Both levels were built to GDS, the partition's sign-off ran beside the
top's flow, and the top's sign-off and the project's own checks followed.

The partition passes sign-off. The top passes every check but ``record``: ``runs/signoff.csv`` at that commit still
held the figures of round G (``excepted_endpoints`` 14 against 12 now), and a run at a release commit may not write
the record itself. Every own check passes. The build was then judged again, unchanged, at the release commit (below).

Stages and wall time
--------------------

From each level's ``reports/runtime.txt``:

==================  ==========  =====================
Stage               correlator  sync_bank
==================  ==========  =====================
1_synth             5 s         6 s
2_floorplan         1 s         1 s
2_pdn               2 s         8 s
3_global_place      43 s        163 s
3_place             7 s         20 s
4_cts               19 s        189 s
5_1_global_route    30 s        110 s
5_2_route           484 s       1,301 s
6_final             28 s        86 s
views               16 s        (none)
7_eco_edit, round 1 (none)      117 s
7_eco_route, 1      (none)      1,115 s, 1 session
7_eco_edit, round 2 (none)      60 s
7_eco_route, 2      (none)      422 s, 1 session
GDS                 3 s         7 s
sign-off            about 8 min about 33 min
==================  ==========  =====================

Each ECO round routed in one session: no route session stopped on a pin without an access point (DRT-1231). The
edit session of each round now takes the wires of every net on an ``sdfrtp`` ``RESET_B`` pin away in advance (52
nets in round 1, 63 in round 2), since every earlier round's first session stopped on one such pin of a net that
kept its wires. The pin itself had access points in the router's pin access (``#stdCellPinNoAp = 0``), and no cell
within 3 um of it had moved, so the cause lies in how the router treats the kept wires on that pin; it was not
found further.

Trials before the run
---------------------

Two trial builds at 8 threads in a scratch folder decided the run's settings. With port buffers beside their pins at
the top too, global route read -0.306 ns (ss) against -0.500 ns with the top's buffers left where placement put them
(the worst path in both, ``scan_en`` into the rewind engine), so both levels place them beside the pins. A second
ECO round on a routed ECO database met setup at +0.189 ns with no slew violation, and its sign-off failed only on
the ``signoff/pending`` rows that nothing failed any more, so those rows were removed before the run.

Figures
-------

==========  ====================  ========  ========  ========  ========  ==========  ======================  =================
Level       Stage                 WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC         Cells                   IR VDD / VSS
==========  ====================  ========  ========  ========  ========  ==========  ======================  =================
correlator  global route (ss)     +0.100    0         +0.117    0         (none)      16,392                  (flow)
correlator  sign-off              +0.533    0         +0.108    0         0 (drc)     16,416, 258,504 um2     0.018% / 0.016%
sync_bank   global route (ss)     -0.306    -8.431    +0.121    0         (none)      21,111                  (flow)
sync_bank   final, before ECO     -0.474    -0.845    -0.208    0         0 (router)  21,580                  (flow)
sync_bank   ECO round 1           -0.167    -0.322    +0.097    0         0 (router)  (flow)                  (flow)
sync_bank   ECO round 2           +0.197    0         +0.097    0         0 (router)  22,061, 207,565 um2     (flow)
sync_bank   sign-off              +0.195    0         +0.097    0         0 (drc)     as round 2              1.000% / 0.987%
==========  ====================  ========  ========  ========  ========  ==========  ======================  =================

Hold WNS is the worst over the corners (ff for both levels at sign-off). Cells leave out taps, decap and fill; the
top's figure counts its antenna diodes. The sign-off power at the workload is 24.3 mW for each partition and
137.07 mW for the top with its four partitions and four SRAMs.

The top's first round started from the same final database as an incremental build of the same flow earlier in
the session (identical figures at every stage to 6_final), and left -0.167 ns at ss on the AXI read-address decode
(``s_axi_araddr[6]`` into ``u_register_block/u_axi_slave/_552_``: the decode logic stands about 1.6 mm east of the
slave, and the capture register is clocked 1.1 ns before the tree's mean). Round 2 started from round 1's routed
database, resized five cells and added two, and met setup at +0.197 ns.

The tool's verdict lines (clean run, commit 0f31708)::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 12, recorded as 14 (within 0.02)
    SIGNOFF FAIL sync_bank (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in that worktree, whose parent holds no locked limits; the runs at the release commit
below were made in the main checkout, where it passes.

Own checks (clean run)
----------------------

=================  =====================================================================================================
Check              Result
=================  =====================================================================================================
``xcheck``         passes
``scan-check``     passes on both levels: the partition's 4 chains of 1,664 to 1,665 flops; the top's 18 chains (16 through
                   the partitions, and 1,388 and 1,387 of its own, one lockup latch)
``flat-timing``    48 of 48 items pass. Setup +0.197 ns (func, ss), hold +0.097 ns (ff); every partition port budget at all
                   four placements, worst result setup margin +0.771 ns (``u_correlator_3/res_tag[4]``, ss) and worst
                   result hold margin +0.124 ns (``u_correlator_2/res_tag[0]``, ss)
``clock-report``   passes at ss and ff: at ss the partitions' port registers 6.317 to 6.371 ns (``u_correlator_3``) and
                   the SRAM clock pins 6.227 to 6.583 ns, within 0.052 ns of the partitions' top stations on average
``ir-sum``         passes: VDD 0.018% + 1.000% = 1.018%, VSS 0.016% + 0.987% = 1.003% of 3%
=================  =====================================================================================================

Release 1.0
-----------

At commit 8fb7019, ``runs/signoff.csv`` took the top's figures of this build (``signoff run --record``, with power
and levels renewed in a run of their own after a first recording run had read the partition's report from a path
that records no inputs and so counted no partition power). The build folder was then linked from the main checkout
as ``build``, so that every input is recorded relative to the project, and ``signoff run --release`` judged both
levels on it, with nothing open (``signoff/pending`` empty). The verdict lines::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sync_bank: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_replay_cycles=8540 bench_lock_latency_cycles=15 synth_cells=14424 die_area_um2=7.3545e+06
             core_area_um2=7.2101e+06 cell_area_um2=2.0757e+05 wire_length_um=2.0218e+06 power_mw=137.07
             period_ns=13.333 setup_slack_ns=0.19478 hold_slack_ns=0.097376 timed_endpoints=18049 exceptions=6
             excepted_endpoints=12 max_delays_ns=5

The stage inputs of both levels are the same at 0f31708 and 8fb7019 (every stage stamp, a hash of its inputs' content,
was recomputed at 8fb7019 and matched), so the build is that of the release commit; what changed between the two is
the bench's latency report, the record and scripts outside the flow. Commit 8fb7019 is tagged ``v1.0``. The gate-level
runs of ``test=live`` in both release runs print the same worst latency for every hypothesis as the RTL (14 cycles, 15
for hypotheses 2, 3 and 7). ``make handoff`` on this build wrote 24 files with their manifest, and ``make bus-plan``
and ``make spec-tables`` wrote the specification's as-built bus plan and port budget tables from it.

Sign-off's mutants pass on both levels, with four survivors that have no better test yet (listed in the README):
top survivors 23 and 93, partition survivors 102 and 108.

A second ``make signoff`` from an empty build (a fresh worktree at 8fb7019, the release commit, 8 threads, 00:59 to
02:35) then passed as one command, exit status 0. Its top DEF is byte-identical to that of 0f31708's build (the
runs repeat exactly at the pinned thread count); ECO round 1 again left -0.167 ns and round 2 met +0.197 ns, each in
one route session. Its verdict lines::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sync_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in that worktree, as above. Its own checks pass: ``xcheck``, ``scan-check`` on both levels
(22 chain items), ``flat-timing`` 48 of 48 (setup +0.197 ns at ss, hold +0.097 ns at ff), ``clock-report`` and
``ir-sum`` (1.018% and 1.003%).
