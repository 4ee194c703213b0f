clean-signoff-21 to -23: the RTL mends of the search restart, rewind, window and core reset faults
==================================================================================================

Runs of ``make signoff`` from an empty build on a new machine of the same kind (15 cores), after six functional
faults at the top's ports were mended in ``winner_select``, ``rewind_engine``, ``history_controller``,
``core_events`` and ``register_block`` (README, RTL freeze). The partition's RTL is unchanged. Times are the make
logs' and files' times, UTC.

================  ========  =======  ==============  ==============================================================
Run               Commit    Threads  Time            Result
================  ========  =======  ==============  ==============================================================
machine check     b282d50   8        05:04 to 05:58  release 1.3's RTL and flow; stopped in the top's ECO
clean-signoff-21  4d0fb1c   8        05:58 to 08:01  partition PASS; top FAIL (slack, clocks); own checks pass
clean-signoff-22  4d0fb1c   6        05:58 to 07:23  stopped in the top's ECO, equal to -21 up to there
clean-signoff-23  cf7670b   8        08:07 to 10:50  partition PASS; top FAIL (electrical, clocks, record)
================  ========  =======  ==============  ==============================================================

Machine check
-------------

Release 1.3's commit, built from empty on the new machine, was stopped in the top's ECO once the partition had
signed off with setup +0.507 ns and hold +0.115 ns, release 1.3's own figures (clean-signoff-13). Its routed top
(``6_final``) served to try ``make clock-skew`` before the runs below; on a stage without extracted parasitics
(``TOP_STAGE=7_eco_edit``) the check failed as it should (``FAIL inputs build/sync_bank/7_eco_edit.v is missing``).

clean-signoff-21 and -22: the mended RTL
----------------------------------------

The two runs took the same commit at 8 and 6 threads and reported the same figures at every stage they both
reached (placement, tree, global route, route, the ECO's first round), so -22 was stopped. The partition passed (28
checks, setup +0.527 ns, hold +0.112 ns). The top failed two sign-off checks::

    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.09952 ns (at least 0), rwd_ready to u_rewind_engine/_2077_/D; 4 of 9701 endpoints miss, by 0.2602 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 157.9 ps (at most 150), u_island_0/u_queue/_1111_/CLK; 17 of 2849 pins over

Every own check passed (flat-timing: setup +0.023 ns at ss, hold +0.063 ns at ff).

Setup. ``rwd_ready`` has an input budget of 6.7 ns. Through ``pop`` and ``room`` it reached the rewind engine's
issue decision, which the lap mend (49a1f74) had given the stream's distance and lap registers to drive as well as
``word_ptr``, ``remaining`` and the port-1 address. Routed, the path ran through ten cells and buffers, one of them a
``nor4b_4`` at 1.03 ns, into ``remaining[3]``, whose clock pin already had the ECO's delay cell. The ECO's rounds read
-0.392 ns (final database), -0.362 and -0.119 ns. A third round, run by hand on a copy of the database, read +0.003 ns
before routing and -0.820 ns after it, so more rounds were not the answer. Commit 6c4125a gives the engine's output
queue a fifth entry. The queue then holds what the three reads in flight and the port need for a word every cycle
without counting this cycle's pop, and ``rwd_ready`` no longer reaches the issue decision. The bench's eight runs and
``xcheck`` pass on it.

Clock slew. The 17 pins are the loads of one leaf, ``clknet_leaf_19_clock_tap_u_correlator_1_out``: 16 loads over
253 um (queue registers of three islands and one ``core_events`` register), 0.14 pF on a ``clkbuf_16``, which read
0.16 ns at tt at every load and at its own output. The ECO judged clock nets by span only (1,200 um). Commit cf7670b
also splits a leaf whose loads read over 0.140 ns at tt, the same way. Its edit session, run by hand on a copy of the
final database, split that leaf alone (``(253 um, 159 ps at tt_025C_1v80) split, 3 loads``) beside the two span
splits that the run's own first round had made.

clean-signoff-23
----------------

Commit cf7670b has both mends. The partition passed again (28 checks). The top's ECO met setup where -21's had
not: after its first round +0.128 ns at ss with the partitions' outputs at their budgets, after its second +0.028 ns,
and sign-off's ``slack`` passed all 42 items (setup +0.031 ns, hold +0.022 ns). The leaf rule split one leaf in the first round
(``clknet_leaf_26_clock_tap_u_correlator_1_out (367 um, 203 ps at tt_025C_1v80) split, 1 loads``). Two items still
failed, each on one pin, and ``record`` failed because the mended RTL's cells (14,923 synthesized, 215,590 um2 placed)
lie over 2% above release 1.3's recorded figures (14,481 and 210,520 um2)::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst place5534/A 1.625 ns (at most 1.5)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 151.63 ps (at most 150), spare28_sdfrtp_1_1/CLK; 1 of 2882 pins over

``place5534`` is a ``buf_16`` on the ``smp_valid`` net behind the buffer that the ECO's second round added
(``eco2_repeater_0``); the ECO's own count still read one slew violation after that round. The spare flop's leaf was
not split because the ECO's own extraction read it under 0.140 ns. A third ECO round, run by hand on a copy of the
database, split no leaf, cleared the slew violation and left setup at -0.185 ns at ss once routed, so it was not
taken. Both misses stand in ``signoff/pending``. ``make clock-skew`` on the run's top gave the limits that the
integration notes table: ``reg_clk`` at most 0.023 ns late (tt) and 0.208 ns early (ff).

Own checks: ``xcheck``, both levels' ``scan-check`` (18 chains at the top, 29,621 flops), ``flat-timing`` (setup
+0.034 ns at ss, hold +0.047 ns at ff, every partition budget met), ``clock-report`` (all ``core_clk`` registers 6.342
to 7.228 ns at ss), ``clock-skew`` and ``ir-sum`` passed. ``spare-check`` failed one item, as in clean-signoff-18:
``reach/history_controller``, a cell 490 um from its nearest group (reach 400 um); it stands in ``signoff/pending``.

Stage times at the top: detailed route 36 minutes, the ECO's first round 41 minutes (105 registers given clock delay
cells on input port paths) and its second 18.

Not done: a release, the hand-off views, ``runs/signoff.csv`` and the generated tables of the specification and the
integration notes are release 1.3's; no run has yet met the two items above.
