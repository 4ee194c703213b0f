clean-signoff-17 to -20: the top's slow clock leaves cut
========================================================

Four runs of ``make signoff`` from an empty build, on branch ``leaves2`` (main at 198e8e9 with the changes below; not
on main, whose flow stays release 1.3's), side by side on the machine's 15 cores (times of the runs' start files and
make logs):

================  ========  =======  ==============  ==============================================================
Run               Commit    Threads  Time            Result
================  ========  =======  ==============  ==============================================================
clean-signoff-17  5f17722   8        15:22 to 17:42  partition PASS; top FAIL (slack, electrical, record)
clean-signoff-18  5f17722   6        15:22 to 18:16  partition PASS; top FAIL (electrical: ``reg_clk``'s port)
clean-signoff-19  9c0f9dc   8        17:08 to 17:53  stopped in the top's detailed route
clean-signoff-20  f917bdf   8        17:53 to 20:09  partition PASS; top FAIL (electrical: scan enable slew)
================  ========  =======  ==============  ==============================================================

Commit 5f17722 is release 1.3's flow with three changes:

- The partition's gated bins are balanced to its free-running tree, as in clean-signoff-14 (522b31a).
- The top's tree stage cuts a register leaf only where its driver reads more than 0.150 ns of slew at ss on
  placement parasitics, once the tree and the SRAM chains are built, and only with at least eight loads
  (``flow/sync_bank/clock.tcl``, leaf slew). Each cut leaf's loads go into runs of equal count along its longer
  side, one for every 120 um of its half perimeter, each further run on a copy of the driver.
- The ECO upsizes the scan enable's buffers as in clean-signoff-14, now found through delay cells too, and runs
  up to three rounds.

9c0f9dc adds ``-skip_gate_cloning`` to the ECO's timing repair; f917bdf puts the clock entry buffers back beside their
pins once the tree is built.

Tree-stage trial
----------------

Before the runs, the tree stage alone (``flow/stages/cts.tcl`` on a link to clean-signoff-14's ``3_place.odb``, 8
threads) cut nine leaves with 12 copies of their drivers. The leaf of clean-signoff-14's clock slew miss
(``clknet_leaf_26_clock_tap_u_correlator_1_out``) read 0.187 ns at ss there and was cut in two; the other eight read
0.150 to 0.169 ns. Read again at tt on the stage's database (placement parasitics), the worst register leaf of at
least eight loads fell from 0.117 to 0.098 ns; the two leaves left whole for having fewer loads (four and three) read
0.109 and 0.105 ns, as in clean-signoff-14, where their pins stayed under the limit routed. The ``reg_clk`` tree was
unchanged. clean-signoff-17 took clean-signoff-14's top placement (its partition came out one cell apart after
detailed routing), and its tree stage gave the trial's figures (setup +0.168 ns, hold +0.295 ns at ss).

clean-signoff-17: gate clones in the ECO's third round
------------------------------------------------------

The partition passed (28 checks). The top failed ``slack``, ``electrical`` and ``record``. Its clock items passed, the
slew limit among them (114.09 ps at tt, against 124.39 ps in release 1.3 and 170.52 ps in clean-signoff-14), and so
did port skew (0.408 ns). The ECO's second round ended at -0.063 ns of setup at ss, and its third round's timing
repair cloned the core reset synchronizer's scan bypass mux twice and one buffer of its tree (the second round had
cloned two such buffers). The round read +0.165 ns before routing; routed, the synchronizer's flop drove the clones'
inputs with 0.24 pF at 3.07 ns of slew, and sign-off failed::

    FAIL  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 12 pins over; worst u_clock_reset_control/u_core_reset/_3_/Q 3.071 ns (at most 1.498)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_clock_reset_control/u_core_reset/_3_/Q 239.7 fF (at most 115.4)
    FAIL  slack        40 of 42 items passed
            fail recovery/func/ss_100C_1v60: -0.15509 ns (at least 0), u_clock_reset_control/u_core_reset/_3_/Q to u_island_0/u_resampler/_716_/RESET_B
            fail output_setup/func/ss_100C_1v60: -2.3631 ns (at least 0), u_clock_reset_control/u_core_reset/_3_/Q to rwd_req_ready

The ECO's slack lines count new nets unextracted, so a clone's added wire on its original's input net goes unseen
until the round is routed. Commit 9c0f9dc takes gate cloning out of the ECO's repair. flat-timing failed on the same
paths (setup -2.466 ns at ss); the clock report gave all ``core_clk`` registers 6.349 to 7.084 ns at ss.

clean-signoff-18: the same commit at 6 threads
----------------------------------------------

Its partition came out one cell apart from clean-signoff-17's after detailed routing (16,387 against 16,388 cells;
every stage before was the same), and its top's global placement differed from clean-signoff-17's (462 spare cells
against 434). clean-signoff-19, at 8 threads, then repeated this run's partition and top stage for stage up to global
route, while clean-signoff-20, at 8 threads too, repeated clean-signoff-17's top placement with a third partition (the
same cell count as this run's, other views). So the runs do not repeat exactly at a fixed thread count: the
partition's detailed route is one source, and the top's placement follows from its views. It was not traced further.

The partition passed (28 checks). The top passed every item but ``electrical``, on ``reg_clk``'s port net::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst clock_entry_reg_clk/A 1.558 ns (at most 1.5), reg_clk 1.557 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst reg_clk 207.1 fF (at most 198.7)

That is the item clean-signoff-15 missed, which that run traced to the tree builder moving ``reg_clk``'s entry buffer
about 970 um into the core; the buffer's position in this run was not read. Setup (+0.053 ns at ss in flat timing),
hold, clock slew and port skew passed, and no gate was cloned in its ECO. Of the own checks, ``flat-timing`` passed
and ``spare-check`` failed one item::

    FAIL reach/history_controller control unit, 2107 cells, the farthest 460 um from a group (reach 400), 85% within 150 um (at least 67%)

The spare groups are placed from the units' cells after global placement, and with this placement one cell of the
history controller stood 60 um beyond the reach; in clean-signoff-13 to -17 the farthest stood at 351 to 384 um. No
fix for it is on the branch.

clean-signoff-19: stopped
-------------------------

Commit 9c0f9dc (no gate cloning in the ECO) was started at 17:08 and stopped at 17:53 in the top's detailed route,
once clean-signoff-18's result showed the port miss, which its placement repeated (its stages up to global route gave
clean-signoff-18's reports).

clean-signoff-20: f917bdf
-------------------------

Commit f917bdf adds the entry buffers' move to 9c0f9dc. Its partition passed (28 checks). Its top took
clean-signoff-17's placement (434 spare cells), and its tree stage cut the trial's nine leaves with 12 copies of their
drivers.

The top failed one item, ``electrical``, by 0.052 ns on the scan enable's tree::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 6 pins over; worst place5648/A 1.552 ns (at most 1.5), place5709/A 1.552 ns (at most 1.5)

Every other item passed: setup +0.291 ns at ss and hold +0.061 ns at ff (sign-off), clock slew at tt 114.74 ps
(against 124.39 ps in release 1.3), port skew 0.318 ns, and ``reg_clk``'s port within its capacitance limit (the worst
net at ss was a history controller gate at 37.02 of 39.38 fF). Every own check passed: ``xcheck``, ``scan-check``
(29,576 flops at the top), ``spare-check`` (history controller within 384 um of a group), ``flat-timing`` (48 of 48:
setup +0.217 ns at ss, hold +0.064 ns at ff; worst result setup margin +0.351 ns, ``u_correlator_3``),
``clock-report`` (all ``core_clk`` registers 6.338 to 7.019 ns at ss, spread 0.681 ns, against 6.342 to 7.222 ns in
release 1.3's clean-signoff-13) and ``ir-sum`` (1.043% and 1.028%).

The ECO ran three rounds (edit and route: 159 and 1,159 s, 95 and 988 s, 87 and 401 s; one route session each, no
pin-access stop). The first round's hold repair put a delay cell (``hold6277``) on the scan enable's input buffer net,
ahead of one buffer of its tree and of the ``reg_clk`` reset synchronizer's scan enable pin (in clean-signoff-16 such
a cell sat on the port's own net). The third round left 0 slew violations on its estimate, and routed, the pins behind
``place5648`` and ``place5709`` (placement repair's buffers of the scan enable) came out at 1.552 ns. The first two
rounds' routing had left 14 and 17 slew violations, which the next round repaired.

A fourth round, tried on a copy
-------------------------------

The ECO's edit and route sessions were run once more (``ECO_ROUND=4``, 8 threads) on a copy of clean-signoff-20's
``7_eco.odb``: one new cell and one resized, four nets routed again, and its report read 0 slew and 0 capacitance
violations, setup +0.290 ns at ss and hold +0.065 ns at ff. Streamed to GDS by the flow's stream script
(``flow/stages/stream.py``, run by hand with the Makefile's arguments) and judged by ``signoff run
signoff/sync_bank.toml`` on that copy (the partition from clean-signoff-20's sign-off), the top gave setup +0.291 ns
at ss and hold +0.063 ns at ff, and::

    SIGNOFF PASS sync_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults

The own checks were not run on the copy. Commit 90a8859 on the branch raises the ECO's rounds to four. This is a trial
on a copy, not a clean run, and a rebuild need not land on the same placement.

What stands
-----------

No run of this branch passed both levels, so release 1.3 stands and the branch is not on main. Its next clean run is
at 90a8859 (four ECO rounds). In the three runs that reached sign-off the top's clock slew at tt read 114 to 139 ps
against 150, and in clean-signoff-20 the clock report's ``core_clk`` spread at ss was 0.681 ns, against 0.880 ns in
clean-signoff-13 (release 1.3). The bins' own arrivals were not read apart, and ``make clock-split`` was not run on
these builds.
