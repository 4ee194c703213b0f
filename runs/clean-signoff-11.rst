clean-signoff-11 and -12: spare groups in both levels, and a clock balance that was taken back
============================================================================================

Both runs were ``make signoff`` from an empty build at the pinned 8 threads, side by side on the machine's 15
cores. clean-signoff-11 ran at commit 757730a, release 1.2's flow with the spare groups, from 00:44 to about 02:45.
clean-signoff-12 ran at commit aa8f8b0, which adds a balance of the partition's gated bins and of each top tap's
leaves to the same flow, from 00:52.

clean-signoff-11: release 1.3
-----------------------------

Every check of both levels passed but ``record``, whose figures had moved with the spares, and the top's
``levels``, which fails while the partition's report does::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 2.6372e+05, recorded as 2.5848e+05 (within 5.17e+03)
            fail power_mw: 24.935, recorded as 24.197 (within 0.484)
    SIGNOFF FAIL correlator (not signed off): 27 passed; failed: record; ...
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 2.1051e+05, recorded as 2.0445e+05 (within 4.09e+03)
            fail power_mw: 140.56, recorded as 137.57 (within 2.75)
    SIGNOFF FAIL sync_bank (not signed off): 28 passed; failed: levels, record; ...

``runs/signoff.csv`` was then written again from this build with ``signoff run --record --only
size,placement,routing,slack,power,constrained,exceptions`` on both levels, and ``signoff run --release`` judged
the same build again at the release commit (see the runs table).

==================  ==========  =======================
Stage               correlator  sync_bank
==================  ==========  =======================
3_global_place      49 s        248 s
4_cts               26 s        155 s
5_1_global_route    37 s        142 s
5_2_route           465 s       1,544 s
6_final             43 s        123 s
7_eco round 1       (none)      163 s edit, 1,442 s route, 2 sessions
7_eco round 2       (none)      69 s edit, 378 s route, 1 session
sign-off            about 9 min  about 25 min (drc 1,450 s)
==================  ==========  =======================

The first ECO round's route session stopped on a pin without an access point, as earlier releases' did before
the cut-wire search::

    [ERROR DRT-1231] Pin u_history_controller/_3311_/RESET_B does not have access point

The edit session had found one net cut on a pin at the router's first-pass worker lines and routed it again. This
stop was elsewhere, and the retry loop's second session routed the round. The stop was not traced further.

Against clean-signoff-8, from each run's sign-off and the flow's reports:

==================================  ===============  ===============
Figure                              clean-signoff-8  clean-signoff-11
==================================  ===============  ===============
Partition setup (ss) / hold (ff)    +0.535 / +0.109  +0.507 / +0.115
Partition cells, spares apart       16,415           16,651 + 182 spares
Partition cell area                 258,482 um2      263,717 um2
Partition power                     24.20 mW         24.94 mW
Top setup (ss) / hold (ff)          +0.164 / +0.072  +0.141 / +0.045
Top cell area                       204,450 um2      210,509 um2
Top power                           137.57 mW        140.56 mW
Top wire                            2.0659e6 um      2.0904e6 um
Top overflow at global route        0                0
==================================  ===============  ===============

The spares themselves are 182 cells (2,066 um2) in the partition, 13 groups, and 406 cells (4,613 um2) at the top,
29 groups. Their own leakage is 0.09 mW a partition in sign-off's power, most of it the flops' clock pins. The
partition's clock tree grew by 0.45 mW, since its free-running tree now reaches the spare flops across the whole
partition. Its hold buffers went from 789 to 1,062 (0.10 mW more), most of them on scan shift paths between
delay-line flops of different bins, whose trees the spare flops' larger free-running tree moved apart. In
clean-signoff-12, with the bins balanced, the count was 780. The rest of the area is timing repair of a placement
that differs everywhere.

clean-signoff-12: the clock balance
-----------------------------------

The partition's bins came within 0.05 ns of its free-running tree and its area fell back (260,950 um2), but the
top failed sign-off, and the run was stopped during its DRC::

    FAIL  slack        41 of 42 items passed, 221 s
            fail setup/func/ss_100C_1v60: -0.33288 ns (at least 0), scan_en to spare23_sdfrtp_1_2/SCE; 108 of 9667 endpoints miss, by 9.783 ns in all
    FAIL  clocks       14 of 16 items passed, 284 s
            fail slew/func/tt_025C_1v80: 163.86 ps (at most 150), u_winner_select/_3706_/CLK; 9 of 2839 pins over

The ECO's edit session had read +0.172 ns at ss and its routed round -0.416 ns. The failing paths run from
``scan_en``, whose functional budget is 2.7 ns, through repair buffers with slews up to 1.3 ns to the scan enables
of spare flops in the SRAM block, 9.1 ns in all. That net's buffering is repair's, and clean-signoff-11 met the
same paths. The clock slew misses are on leaves behind the new ``clkbuf_2`` stages. Commit 754aaf6 takes the
balance out again, and release 1.3 ships clean-signoff-11's trees.

Not done: the scan enable's fan-out to far spare flops has no planned tree, and its margin in clean-signoff-11 was
not read apart. The clock balance was not tried again with larger leaf buffers or with the spare flops of the SRAM
block on their own enable buffer.
