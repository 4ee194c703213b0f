clean-signoff-13 and -14: release 1.3 signed off, and a balance of the partition's bins
========================================================================================

Both runs were ``make signoff`` from an empty build at the pinned thread count, side by side on the machine's 15
cores. clean-signoff-13 ran at commit 8a772bd (8 threads) from 04:10 to 06:26. clean-signoff-14 ran at commit
522b31a, on a side branch (7 threads), from 04:50 to 07:11. Before them, the ECO of 8a772bd was run alone on a
copy of clean-signoff-11's build (``make BLOCK=sync_bank eco`` at 8 threads, then ``make flat-timing``): its netlist
and its ff parasitics came out the same as clean-signoff-13's, byte for byte but for the SPEF date line.

clean-signoff-13: release 1.3
-----------------------------

Commit 8a772bd changes only the ECO's edit session (``flow/stages/eco.tcl``). The top's SDC counts its input
delays from the register nearest the mean clock arrival at its own registers; flat timing counts from the mean of
every register of both levels. The edit session now sets the SDC's minimum input delays on ``core_clk`` earlier by
the difference of the two means at ff, so that its hold repair meets both counts. Its report::

    sync_bank 7_eco: core_clk at ff_n40C_1v95: mean 2.398 ns at the top's 2515 registers, 2.349 ns at the block's 29255; 3 minimum input delays 0.049 ns earlier
    sync_bank 7_eco: before, core_clk inputs' hold against the block's mean, ... ff_n40C_1v95 setup 3.595 (tns 0.000) hold -0.002 (tns -0.002) ...

The -0.002 ns there is the flat miss of clean-signoff-11, read in the top's own session. Every stage up to the
ECO repeats clean-signoff-11 exactly (same stage reports, same partition), so the run's figures differ from that
run's only where the ECO touched the top. Every check of both levels passed::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sync_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults

and so did every own check: ``xcheck``, ``scan-check`` on both levels, ``spare-check``, ``flat-timing`` (48 of 48),
``clock-report`` and ``ir-sum``.

==================  ==========  =======================
Stage               correlator  sync_bank
==================  ==========  =======================
3_global_place      60 s        259 s
4_cts               30 s        152 s
5_1_global_route    45 s        130 s
5_2_route           532 s       1,741 s
6_final             46 s        125 s
7_eco round 1       (none)      156 s edit, 1,637 s route, 2 sessions
7_eco round 2       (none)      116 s edit, 589 s route, 1 session
==================  ==========  =======================

The first ECO round's route session stopped with DRT-1231 on ``u_history_controller/_3311_/RESET_B`` as in
clean-signoff-11, and the retry loop's second session routed it.

Against clean-signoff-11 (the first candidate of release 1.3) and clean-signoff-8 (release 1.2):

===================================  ===============  ================  ================
Figure                               clean-signoff-8  clean-signoff-11  clean-signoff-13
===================================  ===============  ================  ================
Partition setup (ss) / hold (ff)     +0.535 / +0.109  +0.507 / +0.115   +0.507 / +0.115
Top setup (ss) / hold (ff)           +0.164 / +0.072  +0.141 / +0.045   +0.141 / +0.104
Flat setup (ss) / hold (ff)          +0.109 / +0.028  +0.259 / -0.002   +0.259 / +0.059
Flat hold (ss)                       (not read)       +0.064            +0.065
Top cell area                        204,450 um2      210,509 um2       210,519 um2
Top cells of the function            21,868           22,239            22,240
Top power                            137.57 mW        140.56 mW         140.56 mW
Top wire                             2.0659e6 um      2.0904e6 um       2.0905e6 um
IR, VDD / VSS summed                 1.020 / 1.006%   1.046 / 1.032%    1.046 / 1.032%
===================================  ===============  ================  ================

The ECO's hold repair moved the port buffer of ``rwd_req_addr[8]`` to a ``dlygate4sd3_1``, which the integration
notes' pin table now shows (14 rewind request inputs behind a delay gate, against 13).

``runs/signoff.csv`` was recorded again from this build (``signoff run --record --only
size,placement,routing,slack,power,constrained,exceptions`` on both levels; only the top's hold, setup, cell area
and wire moved), and committed as 1466c84. ``signoff run --release`` at 1466c84 on this build::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sync_bank: 31 passed; not applicable: frozen, rebuilt, faults

That is release 1.3: the tag ``v1.3``, first set on 61e0951 (clean-signoff-11's records, whose flat hold missed),
now stands on 1466c84. ``make handoff RUN_NAME=clean-signoff-13`` at 1466c84 in a clean checkout on this build
wrote 24 files with the manifest (commit 1466c84, tree clean), and its port checks passed (128 signal ports in the
partition, 242 at the top). ``make clock-split``, ``spare-table``, ``bus-plan``, ``spec-tables``, ``scan-table``
and ``integration-tables`` were run on the same build for the documents' tables.

clean-signoff-14: the partition's bins balanced
-----------------------------------------------

Commit 522b31a adds two things to 8a772bd. The partition's clock stage puts a ``clkbuf_1``, ``_2`` or ``_4`` ahead
of the clock gate of each bin whose registers the tree clocks 0.08 ns or more before the free-running tree (the
partition half of aa8f8b0, without its top leaf buffers); and the top's ECO gives every buffer of the scan enable's
tree the repeater cell's size, as it does for the partitions' scan pins. The tree stage balanced bins 2 and 4
(0.195 and 0.224 ns early, on this placement). The partition passed sign-off (28 checks), and so did every own check,
but the top failed one::

    FAIL  clocks       14 of 16 items passed, 484 s
            fail slew/func/tt_025C_1v80: 170.52 ps (at most 150), u_island_1/u_queue/_1130_/CLK; 9 of 2839 pins over
    SIGNOFF FAIL sync_bank (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults

The pin hangs on ``clknet_leaf_26_clock_tap_u_correlator_1_out``, a leaf net with 15 loads whose pins span 375 um
(half perimeter); in clean-signoff-13 the same register's leaf spans 136 um. The ECO splits clock nets over 1,200 um
and moves sinks more than 200 um from their leaf buffer, and neither rule catches this leaf; nothing in the flow
judges clock slew at tt. clean-signoff-12 failed the same item (163.86 ps on ``u_winner_select``) with the top's leaf
buffers in, so that miss did not come from those buffers alone.

===================================  ================  ================
Figure                               clean-signoff-13  clean-signoff-14
===================================  ================  ================
Partition setup (ss) / hold (ff)     +0.507 / +0.115   +0.439 / +0.102
Partition cell area / power          263,717 um2 /     260,947 um2 /
                                     24.94 mW          24.85 mW
Top before the ECO, setup (ss)       -0.125            +0.008
Top setup (ss) / hold (ff)           +0.141 / +0.104   +0.179 / +0.093
Top power                            140.56 mW         140.20 mW
Spare groups at the top              29 (406 cells)    31 (434 cells)
Flat setup (ss) / hold (ff)          +0.259 / +0.059   +0.149 / +0.092
Worst scan_en path, flat (ss)        +0.360            +1.267
All core_clk registers (ss)          6.348 to 7.222    6.389 to 7.059
All core_clk registers (ff)          2.355 to 2.706    2.390 to 2.656
One partition's registers (ss)       0.392 ns apart    0.298 ns apart
Bins to the free-running tree (ss)   -0.238 to -0.036  -0.073 to +0.042
SRAM station's leaves (ss)           0.360 ns apart    0.649 ns apart
ECO useful-skew cells                5 in each round   none, then 1
IR, VDD / VSS summed                 1.046 / 1.032%    1.043 / 1.028%
===================================  ================  ================

The register ranges and the bin and SRAM figures come from ``make clock-split`` on each build, the ``scan_en`` path
from a flat STA session on each build's ``7_eco`` netlist and parasitics (``report_checks -from scan_en``).

ECO trial on clean-signoff-14's build
-------------------------------------

Commit bbb03e1 (same side branch) adds an ECO rule: any clock net of the tree builder whose slew at one of its loads
passes 135 ps at tt is split in two groups, a copy of its driver taking the far one, as long nets are. ``make
BLOCK=sync_bank eco`` at 8 threads on a copy of clean-signoff-14's build (07:38 to about 08:00) did not converge:

- Round 1 found 27 nets over the limit, most of them not leaves but nets inside the taps' trees and the ``reg_clk``
  tree (up to 603.7 ps at tt on ``clknet_1_0_0_clock_entry_reg_clk_out``, whose loads are buffers); round 2 found 18,
  among them the copies of round 1 (``..._split``) and nets above them, whose wire now reaches the copies.
- The splits moved the arrivals of whole subtrees after hold repair had been estimated on unextracted nets: the
  routed round 1 read -0.098 ns of hold at tt and -0.094 ns at ff, and round 2 ended at -0.185 ns at ss (TNS -3.650),
  -0.071 at tt and -0.068 at ff, with 6 slew violations.

Sign-off was not run on it. The rule judges every load, buffers included, where sign-off's clock slew item counts
the 2,839 register clock pins, and an ECO split of an inner net moves too much of the tree. A fix belongs at the tree
stage (a bound on a leaf cluster's extent or wire), not in the ECO.

The branch stays off main: release 1.3 ships clean-signoff-13's flow. Next: bound the leaves' extent where the tree
is built, then the bins' balance and the scan enable's buffers again in one clean run.
