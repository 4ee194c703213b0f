clean-signoff-5: SRAM capture registers beside their pins and the rewind engine fix, top setup missed
=====================================================================================================

``make signoff`` ran at commit 30f52da from an empty build (a fresh worktree whose ``build`` links to an empty
folder), at the pinned 8 threads, from 05:16 to about 07:25. Against release 1.0 it carries the SRAM capture registers
placed beside their output pins before global placement, the SRAM clock chains along the middle of the channels, room
for diodes in the route stage, the rewind engine fix of commit 734f6c1, and the bench's new rewind and replay checks.
The partition signs off. The top misses setup at ss by 0.387 ns on the rewind port, and its record holds release 1.0's
figures::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  slack        41 of 42 items passed, 466 s
            fail setup/func/ss_100C_1v60: -0.38746 ns (at least 0), rwd_ready to u_rewind_engine/_1911_/D; 14 of 9543 endpoints miss, by 2.472 ns in all
    FAIL  record       15 of 17 items passed, 0 s
            fail setup_slack_ns: -0.38746, recorded as 0.19478 (within 0.267)
            fail wire_length_um: 2.0631e+06, recorded as 2.0218e+06 (within 4.04e+04)
    SIGNOFF FAIL sync_bank (not signed off): 28 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, faults

Both misses stand in ``signoff/pending``. Judged again with those rows (``--only slack,record,routing`` on this build),
the two checks read open rather than failed. Release 1.0 (commit 8fb7019, tag ``v1.0``) stays the signed-off state of
the design, and ``runs/signoff.csv`` keeps its figures.

Stages and wall time
--------------------

==================  ==========  ======================
Stage               correlator  sync_bank
==================  ==========  ======================
1_synth             4 s         5 s (14,481 cells)
3_global_place      45 s        198 s
4_cts               21 s        144 s
5_1_global_route    29 s        98 s
5_2_route           451 s       1,499 s
6_final             29 s        90 s
7_eco round 1       (none)      95 s edit, 1,156 s route, 1 session
7_eco round 2       (none)      64 s edit, 600 s route, 1 session
sign-off            about 9 min about 35 min
==================  ==========  ======================

Figures
-------

==========  =================  ========  ========  ========  ========  ==========  ===================  =============
Level       Stage              WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC         Cells                IR VDD
==========  =================  ========  ========  ========  ========  ==========  ===================  =============
correlator  sign-off           +0.534    0         +0.109    0         0 (drc)     16,415               (as before)
sync_bank   global route (ss)  -0.200    -0.531    +0.115    0         (none)      20,961               (flow)
sync_bank   final, before ECO  -0.579    -0.767    +0.114    0         0 (router)  21,814               (flow)
sync_bank   ECO round 1        -0.264    -0.342    +0.110    0         0 (router)  (flow)               (flow)
sync_bank   ECO round 2        -0.398    -2.623    +0.111    0         0 (router)  (flow)               (flow)
sync_bank   sign-off           -0.387 *  -2.472 *  +0.111 *  0         0 (drc)     22,259, 205,470 um2  1.002% *
==========  =================  ========  ========  ========  ========  ==========  ===================  =============

Figures marked * are sign-off's own. The top's sign-off power at the workload is 137.51 mW. Every SRAM output drives its
capture register within 23.2 um at global route, and ECO round 1 found no SRAM output to repair (138 in round G, 133 in
clean-signoff-2). Round 2 found three, with loads up to 223 um away: round 1 had resized capture registers, and
legalisation moved them away from their pins to find room.

The setup miss
--------------

The ECO does not converge on the rewind port: round 1 left -0.264 ns, and round 2 made it worse once routed. The worst
path in the flow's timing of round 2::

    rwd_ready (in), input external delay 6.700 on a clock network delay of 6.813 ns
    input3/X (buf_12) -> _0809_/Y (nand2_2) -> _0810_/X (or4_4, 1.157 ns) -> place4130/X (buf_16)
    -> _0830_/Y (a211oi_4) -> _0834_/X (and2_4) -> place3896/X (buf_16, 0.211 pF)
    -> rebuffer6214/X (buf_16, 0.168 pF) -> place3895/X (buf_16, 0.180 pF) -> _1047_/Y (a31oi_4)
    u_rewind_engine/_1911_/D, clocked at 6.079 ns

The queue's pop (``rwd_valid`` and ``rwd_ready``) decides in the same cycle whether a port-1 read issues, and that
decision fans out to the stream's pointer, length and read registers, which placement has spread over the SRAM block
(the buffered fan-out nets carry 0.17 to 0.21 pF). The ECO's repair found no buffering that helps (``RSZ-0075
makeBufferedNet failed`` on these drivers). The same path was the top's worst in clean-signoff-1 (-0.130 ns) and
passed in clean-signoff-2 with the capture registers placed by the placer.

The 0.73 ns between the launch reference (6.813 ns) and the capture clock (6.079 ns) is not skew. Both registers have a
mid arrival of about 6.38 ns at ss (6.379 ns at ``_1911_/CLK`` against a mean of 6.371 ns over the core_clk
registers); the input delay counts from the reference register's late arrival and the capture from ``_1911_``'s early
one, so the 5% clock derates on about 6.4 ns of insertion, less the shared part of the tree, take that much from the
path. The taps' balance ends about 0.25 ns later than in release 1.0, which adds little to it.

Not tried in this run: a later clock leaf for these capture registers (useful skew), a placement region that keeps the
stream's registers together, or a change in the queue that takes the pop out of the issue decision (which would need a
fifth entry to keep one word per cycle). Each needs its own run. The first looks cheap: in the flow's
timing of the final database at ss, the 22 failing endpoints are ``sdfrtp`` registers of the rewind engine whose own
outgoing paths keep 5.2 to 9.8 ns of setup slack, so a later clock on them costs those paths little. A what-if in
the flow's timing of the final database (a delay cell on the clock pin of each of 19 of them, new nets on placement
estimates, nothing routed or legalised) gave:

=============================  ===============  ===============================================================
Cell on each clock pin         Setup at ss      Hold at ff
=============================  ===============  ===============================================================
none                           -0.514 ns        +0.111 ns
``clkbuf_2``                   -0.398 ns        +0.111 ns
``clkdlybuf4s25_1``            -0.113 ns        +0.079 ns (scan inputs ``SCD`` of these registers)
``clkdlybuf4s50_1``            -0.032 ns        -0.082 ns (``SCD``), -0.040 ns at ``u_rewind_engine/_1908_/D``
=============================  ===============  ===============================================================

With the longest delay the 19 registers meet setup and the worst paths move to two others of the stream
(``u_rewind_engine/_1920_`` and ``_1781_``), while hold at ff then needs repair on the scan inputs and one data input.
A delayed clock leaf for the stream's registers, followed by hold repair, is therefore the fix to try in the next
run, ahead of the placement region or the queue change.

Own checks
----------

=================  =====================================================================================================
Check              Result
=================  =====================================================================================================
``xcheck``         passes
``scan-check``     passes on both levels: the partition's 4 chains of 1,664 to 1,665 flops; the top's 18 chains, its own two
                   of 1,387 flops each (chain 16 with three lockup latches)
``flat-timing``    fails 5 of 48 items: setup (func, ss) -0.186 ns, TNS -0.751 ns, on the rewind port path; the output
                   budgets of ``u_correlator_3`` (setup margin -0.064 ns at ``res_tag[13]``) and ``u_correlator_2``
                   (hold margin -0.002 ns at ``res_bin[2]``), each in func and shift mode. Hold passes (+0.110 ns at ff)
``clock-report``   passes at ss and ff: at ss the core_clk registers 5.979 to 7.011 ns (mean 6.487), the SRAM clock pins
                   6.307 to 6.699 ns, 0.027 ns before the mean of all core_clk registers
``ir-sum``         passes: VDD 0.018% + 1.002% = 1.020%, VSS 0.016% + 0.990% = 1.006% of 3%
=================  =====================================================================================================

The flat-timing misses stand in ``signoff/pending`` with sign-off's. The two budget misses at the result outputs are
new here, and follow the later clock arrivals at the top.

Trials after the run
--------------------

Each trial ran one more ECO round (round 3, at 8 threads) in a scratch copy of this run's top database, and its sign-off
in a copy of this run's build with only the top's ECO files replaced, so ``rebuilt``, ``record`` and the other checks of
the copy were not judged on it.

======================================  ====================  ========================================================
Round 3                                 Routed, flow (ss/ff)  Sign-off
======================================  ====================  ========================================================
repair only (the flow as run)           -0.105 / +0.111 ns    not run
``clkdlybuf4s50_1`` on the clock of 7   +0.123 / +0.034 ns    setup met; ``clocks`` fails: port skew 0.845 ns at ss
registers                                                     (``u_rewind_engine/_1912_/CLK`` at 7.224 ns, mean 6.379)
                                                              and 0.537 ns at tt, against 0.5 ns
``clkdlybuf4s25_1`` on the same 7       +0.121 / +0.059 ns    setup met (+0.131 ns); ``clocks`` fails: port skew 0.510
                                                              ns at ss on ``_1912_``; the other checks that ran pass
each the longest of ``clkdlybuf4s25_1``  +0.121 / +0.095 ns    ``--only clocks,slack,electrical,antenna``: setup +0.131
to ``clkbuf_2`` that stays within                             ns, hold +0.097 ns, port skew 0.399 ns; all four pass
0.42 ns of the mean                                           (slack only flags the pending row that no longer matches)
======================================  ====================  ========================================================

The ECO now has that last step (``flow/stages/eco.tcl``, useful skew for input port paths): a register that misses setup
by more than the ECO's margin on a path from an input port, and keeps 2 ns on its own paths, gets the longest of four
delay cells on its clock pin that keeps it within 0.42 ns of the mean arrival; seven qualified here, the latest 0.356 ns
after the mean. A third round of plain repair does not close the path, and the longer delay cells break the port
registers' skew limit. The step has not yet run in a clean ``make signoff``: the next one, from an empty build at the
commit that adds it, decides whether it closes the top, and the pending rows stand until then.
