clean-signoff-28: the partitions' antenna figures in process order
==================================================================

``make signoff`` from an empty build on a new machine of the same kind (15 cores, 48 GB), with a ``build`` link in
the checkout and the default ``BUILD_ROOT``. Times are the make logs' and files' times, UTC, on 2026-12-27.

==================  ==========  =======  ==============  ============================================================
Run                 Commit      Threads  Time            Result
==================  ==========  =======  ==============  ============================================================
clean-signoff-28    2ef16bf     8        01:15 to 04:57  the partition signed off; the top's global route stopped
                    (a comment                           with GRT-0232 after 3 h 26 min of antenna repair
                    aside)
partition again     ec06262     6        03:02 to 03:19  ``signoff run`` of the partition with the bench of
                                                         ec06262: SIGNOFF PASS
clean-signoff-28    1fa2861     8        04:57 to 05:36  both levels again up to the top's global route, with the
(b)                                                      pin buffers over three rows: no overflow, 13 antenna nets
                                                         left, setup -0.600 ns at ss
==================  ==========  =======  ==============  ============================================================

The run's flow differs from commit 2ef16bf only in a comment of ``flow/lib/openroad.tcl``, which was shortened while
the top's global route ran. The partition's sign-off ran beside the top's flow with the bench of 9c67a3f, and again
on its own once the bench's new ``edges`` segment had landed.

The partition
-------------

The partition's flow is unchanged. It routed with 16,651 cells (``6_final`` setup +0.526 ns at ss, hold +0.112 ns
at ff, no router marker or antenna violation). Only its LEF view changed: every input
now has a gate area of 0.06 um2 and no output a diffusion area. Sign-off::

    PASS  antenna      1 of 1 items passed
    PASS  bench        11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Setup +0.527 ns at ss, hold +0.112 ns at ff, 24.936 mW, ``bench_replay_cycles`` 8,540, lock latency 15.

The top
-------

Global placement put 372 ``buf_4`` beside the partitions' inputs (93 each), and placement, the clock tree and
global route's timing repair went as before (4_cts setup +0.225 ns at ss, hold +0.115 ns at ff; the repair at
global route ended with no setup or hold violation on its own count). Antenna repair (``repair_antennas -iterations 5
-ratio_margin 30``, jumpers and diodes) then ran five rounds:

=====  ===================  =======  ==================  =======
Round  Violations at start  Jumpers  Left after jumpers  Diodes
=====  ===================  =======  ==================  =======
1      1,088                930      597                 2,521
2      310                  214      178                 899
3      135                  82       90                  427
4      70                   36       45                  256
5      60                   31       37                  179
=====  ===================  =======  ==================  =======

Each round's reroute after its diodes took most of the stage's time (the process stood in FastRoute's maze routing
under ``updateDirtyRoutes`` whenever it was sampled), and the rounds took 3 h 26 min from 01:31 in all.
The last reroute ended with two global-route cells over capacity by one track each, both above partition 1's pins
(x = 1,704 to 1,711 um, y = 649 to 656 and 697 to 704 um), among the configuration and sample nets into its pins::

    violation type: Horizontal congestion
        srcs: net:cfg_sync_len\[0\] net:cfg_sync_word\[14\] net:cfg_sync_word\[2\] ... net:stream1_data\[6\] ...
        comment: capacity:12 usage:13 overflow:1
        bbox = (1704.3000, 648.6000) - (1711.2000, 655.5000) on Layer -
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The pins stand 2.76 um apart along the partition's north edge, and the 93 buffers, one ``buf_4`` (2.76 um) for each,
had all been placed in one row 9.4 um above the edge, so that their inputs' diodes, 4,282 in all by the fifth round,
crowded the same few rows. Commit 1fa2861 spreads the buffers of neighbouring pins over three rows, three rows apart.

Probes on the same ``4_cts`` database, two threads each, global route alone and then one round of repair:

==================================  ======  =======  =================
Repair                              Time    Diodes   Violations left
==================================  ======  =======  =================
diodes only                         430 s   5,949    322
jumpers only                        36 s    none     401
jumpers, then a round of diodes     1,248 s 2,622    340
==================================  ======  =======  =================

Of the 829 nets that a plain global route of ``4_cts`` left in violation, 77 are driven by a partition and 35 end at an
SRAM; the rest are the top's own nets, up to 31 times their limit (``res2_bin[2]`` into the winner select's register,
``live_data[2]`` into the input station and island 0).

Global route again (b)
----------------------

Commit 1fa2861 put each partition's 93 input buffers 2, 5 and 8 rows outside the halo in turn, and (b) built both
levels again from their floorplans (the stages' scripts had changed) up to the top's global route. The partition
came out one cell smaller at its global route (16,646 against 16,647 cells) from the same netlist and settings; its
sign-off above is of the first build. At the top, the clock tree read setup +0.170 ns at ss and hold +0.117 ns at
ff, and the whole global-route stage took 4 min 49 s, five rounds of antenna repair included, against 3 h 26 min
for the rounds alone in (a):

=====  ===================  =======  ==================  =======
Round  Violations at start  Jumpers  Left after jumpers  Diodes
=====  ===================  =======  ==================  =======
1      1,074                883      594                 2,583
2      290                  205      173                 916
3      127                  78       81                  401
4      59                   33       39                  205
5      41                   14       33                  197
=====  ===================  =======  ==================  =======

No cell was over capacity, and 13 nets were left in violation: three into pin buffers (``u_correlator_2``'s
``cfg_offset_step[6]`` at 5,451 against 5,043, and two just over 400), four into placement repair's buffers, three into
gates of the input station and the register block, and three into island 3's resampler and the event block (the worst
``live_data[4]`` at ``u_input_station/_043_/A0``, 7,466 against 2,952). The route stage's rounds and the ECO's
buffer fallback take these. The stage read setup -0.600 ns at ss (TNS -8.688 ns)
and hold +0.028 ns at ff::

    sync_bank 5_1_global_route: cells 22050 (208320 um2), spares 476 (5408 um2), taps 53970, macros 3094901 um2,
        utilisation 46.8%, ss_100C_1v60 setup wns -0.600 tns -8.688 hold wns 0.253 tns 0.000,
        ff_n40C_1v95 setup wns 3.606 tns 0.000 hold wns 0.028 tns 0.000

The worst path runs from ``u_island_3/u_resampler/_734_`` through the island's queue to ``u_resampler/_703_``, on
buffers of placement repair that drive up to 0.5 pF at 0.6 to 0.87 ns of slew, after the diodes went in (the stage's
own timing repair, before antenna repair, had ended with no violation). In release 1.5's run the same stage read
-0.145 ns.

The top's route stage started at 05:47 from (b)'s global route. Its first detailed route ended with no router
violation and 74 nets in antenna violation (2,149,354 um of wire). Three rounds of diodes (552, 261 and 113), each
with a detailed route, left 22, 9 and then 6 nets. The final stage read::

    sync_bank 6_final: cells 22976 (210637 um2), ... utilisation 46.9%, 314750 decap and fill cells,
        ss_100C_1v60 setup wns -0.430 tns -4.408 hold wns -0.038 tns -0.038,
        tt_025C_1v80 setup wns 3.102 tns 0.000 hold wns 0.010 tns 0.000,
        ff_n40C_1v95 setup wns 4.244 tns 0.000 hold wns 0.021 tns 0.000
    sync_bank 6_final: router markers 0, antenna violations 6

against -0.306 ns of setup at ss in release 1.5's ``6_final``. The six nets end at gates of the event block (two),
the history controller, the register block, island 3's resampler and a placement repair buffer; the ECO's
buffer fallback takes what its diode rounds leave.

The ECO started at 06:39. Its first round's repairs split six clock nets, gave ``scan_mode`` six repeaters and put
a buffer on the two gates whose antennas its diode rounds had left (``place4777/A`` and
``u_correlator_3_cfg_sync_len_0__buffer/A``). On the ECO's own count with the partition outputs at their budgets:

=====  =================  =====================================  ==================================================
Round  Setup at ss        Hold at ss, tt, ff                     Other
=====  =================  =====================================  ==================================================
1      +0.211 ns          +0.211, +0.069, +0.020 ns              no slew, capacitance, router or antenna violation
2      +0.163 ns          +0.037, +0.027, +0.034 ns              no slew or capacitance violation
3      +0.161 ns          +0.170, +0.078, +0.062 ns              no slew or capacitance violation
4      no repair needed
=====  =================  =====================================  ==================================================

The partition of (b) came out with other cells than the first build (its GDS was streamed again at 07:13, since
``make BLOCK=sync_bank eco`` rebuilds the partition's database and views but not its GDS), and its sign-off from
that build passed again (SIGNOFF PASS, 29 checks; setup +0.507 ns, hold +0.115 ns, 24.935 mW). A first sign-off
of it, started before the GDS was streamed again, failed ``drc`` and ``lvs`` on the stale GDS (33,311 shapes of the
database missing from it).

The ECO ended at 07:53 and the top's GDS was streamed from ``7_eco``.

``signoff run`` of the top on that build, every check but ``drc`` (left out to save time), with the pending rows
of the top's layout checks still listed: every item of ``structure``, ``equiv``, ``crossings``, ``parasitics``,
``electrical``, ``slack``, ``antenna``, ``corners``, ``grid``, ``placement``, ``rtl``, ``exceptions``, ``clocks``,
``constrained``, ``sdc``, ``macros``, ``gatesim``, ``power``, ``routing`` and ``ir`` passed, and each of those checks
failed only on its pending row, under which nothing failed (the rows were removed). ``bench``, ``coverage`` and
``mutants`` passed (survivor 23 as before). ``lvs`` (the partition as a black box,
signed off), ``levels`` and ``goals`` passed too, each failing only on its pending row. ``record`` failed one item::

    fail cell_area_um2: 2.1949e+05, recorded as 2.1411e+05 (within 4.28e+03)

Setup +0.275 ns at ss, hold +0.063 ns at ff, 141.82 mW, 12 excepted endpoints. The 2.5% of cell area over release
1.5's comes with the 4,302 antenna diodes and the 372 pin buffers. ``drc`` and the own checks did not run, so the top
is not signed off.

Sign-off with DRC, record and release 1.6
-----------------------------------------

In a new session (same machine, build folder kept, checkout laid anew at 7117f5d, whose flow files equal 1fa2861's,
so that every stage's stamp matched and nothing was rebuilt), ``signoff run signoff/sync_bank.toml -j 4`` on (b)'s
build, every check, DRC included, from 08:58 to 09:41::

    FAIL  drc          3 of 4 items passed, 2673 s
            fail pending/*: nothing fails under the pending row sync_bank:drc: remove the row
    OPEN  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 2.1949e+05, recorded as 2.1411e+05 (within 4.28e+03)
    SIGNOFF FAIL sync_bank (not signed off): 29 passed; failed: drc; open: record; not applicable: frozen, rebuilt, faults

DRC found nothing; the only failure was the pending row. The own checks on the same build (``make xcheck``,
``scan-check`` on both levels, ``spare-check``, ``flat-timing``, ``clock-report``, ``clock-skew``, ``ir-sum``) all
passed: flat timing 48 of 48 items (setup +0.325 ns and hold +0.218 ns at ss, hold +0.062 ns at ff, the thinnest
result budget +0.094 ns of setup at ss on ``u_correlator_3``'s ``res_tag[6]``), ``reg_clk`` may lag ``core_clk`` by
0.062 ns and lead it by 0.196 ns at ff (0.115 and 0.147 ns in release 1.5), IR drop 1.047% (VDD) and 1.032% (VSS)
summed over both levels.

With both pending rows removed, ``signoff run --record --only size,placement,routing,slack,power,constrained,
exceptions,sdc,bench`` on both levels wrote ``runs/signoff.csv`` (62de8d2): the partition's figures came out as
release 1.5's; the top's cell area 219,494 um2 (214,107), setup +0.275 ns (+0.174), hold +0.063 ns (+0.074),
141.82 mW (141.75) and wire length 2,136,620 um (2,131,350). ``signoff run --release`` at 62de8d2 on the same
build::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sync_bank: 31 passed; not applicable: frozen, rebuilt, faults

That is release 1.6 (tag ``v1.6`` at 62de8d2). ``make handoff RUN_NAME=clean-signoff-28`` in a clean checkout at
62de8d2 on the same build wrote 24 files with their manifest (128 signal ports in the partition, 242 at the top,
alike in netlists, LEF and Liberty views), and ``make spare-table``, ``bus-plan``, ``spec-tables``, ``scan-table``
and ``integration-tables`` wrote the generated tables of the integration notes and the specification from it.
