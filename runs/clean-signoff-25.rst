clean-signoff-25: the islands' catch-up after a replay, laid out and signed off
===============================================================================

``make signoff`` from an empty build after the RTL mend of commit fb18efa (README, freeze note), on the machine of
clean-signoff-21 to -24. Times are the make logs' and files' times, UTC.

====================  ========  =======  ==============  ==========================================================
Run                   Commit    Threads  Time            Result
====================  ========  =======  ==============  ==========================================================
clean-signoff-25      fb18efa   8        19:06 to 19:18  partition through sign-off (passed); the top stopped in
                                                         global placement on the spare reach
clean-signoff-25 (b)  46dfa51   8        19:25 to 19:50  partition again from global placement; the top stopped in
                                                         detailed route (global route -0.692 ns at ss)
clean-signoff-25 (c)  7d9ba6e   8        19:55 to 20:08  the top again from synthesis, stopped after global route
                                                         (-0.421 ns at ss)
clean-signoff-25 (d)  b9cf4f3   8        20:11 to 21:25  the top again from synthesis; the ECO's third round
                                                         stopped in repair_timing (ODB-0372)
clean-signoff-25 (e)  5947df4   8        21:26 to 22:56  the ECO again on the same final database (four rounds),
                                                         then sign-off and the own checks
====================  ========  =======  ==============  ==========================================================

Each restart took a new commit into the run's checkout and ran ``make signoff`` again. The stages' stamps follow
their inputs' content, so (b) kept the partition's synthesis, floorplan and grid, (c) and (d) kept the partition
whole and rebuilt the top from synthesis, and (e) kept every stage up to the top's ``6_final``. The result is one
build of commit 5947df4: the partition's stages are those of 46dfa51, whose partition inputs are 5947df4's, and the
top's are b9cf4f3's up to ``6_final``.

Spare reach (a)
---------------

The top's global placement stopped in the spare placement::

    spares: band (logic), 1113 cells, the farthest 528 um from a group, 72% within 150 um
    Error: global_place.tcl, 36 spares: a cell of band is 527.68 um from the nearest group

The cell was ``output119``, an output buffer at the south edge beside partition 0 (750.0, 4.2 um). Its lattice
group's anchor lay in a keep-out (the edge rows and the partition with its halo), and the free-point walk, which
went along the axes and diagonals only, put the group at (486.2, 268.0 um). The nearest free point lies at
(486.2, 20.0 um), 269 um from the buffer. Commit 46dfa51 walks rings of growing Manhattan distance instead. On a copy
of the run's own global placement every unit was then within reach (``band`` 367 um, 34 groups), and the rebuilt
top of (d) placed 34 groups with ``band`` 370 um from its nearest.

The catch-up's timing (b, c)
----------------------------

The RTL of fb18efa let an input wait while it would make two points with two waiting. The wait took the resampler's
position-plus-step adder into the input select, and global route missed setup by 0.692 ns at ss in every island::

    u_island_0/u_resampler/_690_/Q -> _355_ (xnor2) ... _435_ (inv)     position + step, the second point
    u_island_0/_01_/X (and2_4)                                           the wait
    u_island_0/u_handover/... (a31oi, nand2b, nand2, a31oi)              buffer pop and select
    u_island_0/u_resampler/_515_ ... _686_                               address gap, restart, position
                                                                         -0.692 slack (VIOLATED)

Commit 7d9ba6e waits on the queue's next count alone, which comes from registers. Global route of (c) still missed by
0.421 ns in ``u_island_0``: the search level's register, the queue's next count, the wait and the pop drove the data
and address select (27 loads behind a ``buf_4`` at 1.386 ns of slew) and the address incrementer into the next
address. Commit b9cf4f3 selects the buffer's head whenever the buffer holds samples, as before fb18efa, so that the
wait gates only ``in_valid``. Global route of (d) read -0.211 ns at ss, on a history controller path, with hold
+0.023 ns; release 1.4's run read -0.376 ns there.

The ECO (d, e)
--------------

(d)'s ECO stopped in its third round::

    [ERROR ODB-0372] Attempt to disconnect iterm u_rewind_engine/_2059_/B of dont_touch net eco_output_chain_0_5_net
    Error: eco.tcl, 878 ODB-0372

The round held the output chain of ``rwd_req_ready`` with dont_touch during ``repair_timing``, and a rebuffer move
tried to take the AND gate's pin off the chain's last net. Commit 5947df4 drops the hold, which had left
clean-signoff-24's routed result unchanged, and allows a fourth round, since the second had routed at -0.616 ns after
an estimate of +0.130 ns. (e)'s rounds, routed and on the ECO's own count with the partition outputs at their
budgets:

=====  =========================================================================================================
Round  Result
=====  =========================================================================================================
1      estimate +0.153 ns; routed setup -0.111 ns at ss (``rwd_req_ready``), hold -0.307 ns at ss and -0.079 ns
       at tt on partition outputs at their budgets, one slew violation
2      split ``reg_clk``'s ``clknet_1_0_0`` again (1,467 um); estimate +0.130 ns; routed setup -0.616 ns, hold
       -0.251 ns at ss
3      estimate +0.056 ns (40 hold buffers); routed setup +0.011 ns, hold -0.030 ns at ss and tt
4      estimate +0.011 ns; routed setup +0.008 ns, hold +0.103, +0.084, +0.086 ns at ss, tt, ff; no slew or
       capacitance violation
=====  =========================================================================================================

Rounds 1 and 2 of (e) match (d)'s to the last figure: the dont_touch hold changed nothing there either.

Sign-off of (e)
---------------

The partition passed (28 checks, setup +0.507 ns, hold +0.115 ns; its layout moved slightly with the spare
placement of 46dfa51, 16,646 cells). The top did not sign off. Its failing items::

    FAIL  slack        41 of 42 items passed
            fail output_setup/func/ss_100C_1v60: -0.001468 ns (at least 0), u_clock_reset_control/u_core_reset/_3_/Q to rwd_req_ready; 1 of 124 endpoints miss, by 0.001468 ns in all
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/ss_100C_1v60/core_clk: 0.59706 ns (at most 0.5), u_clock_reset_control/u_core_reset/_2_/CLK at 7.023, mean 6.426; 30 of 2577 port registers over
            fail slew/func/tt_025C_1v80: 457.44 ps (at most 150), u_register_block/_2846_/CLK; 2 of 2894 pins over
            fail slew/shift/tt_025C_1v80: 457.44 ps (at most 150), u_register_block/_2846_/CLK; 2 of 2894 pins over
    ERROR lvs          11 of 12 items passed
            error inside/correlator: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed
            fail correlator: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       16 of 17 items passed
            fail power_mw: 41.25, recorded as 140.68 (within 2.81)
    SIGNOFF FAIL sync_bank (not signed off): 25 passed; failed: lvs, slack, clocks, levels, record; not applicable: lock, frozen, rebuilt, faults

Every other check passed: DRC (1,500 s), equivalence, crossings, electrical, routing, antenna, IR, bench (12 items),
gate-level simulation (16), mutants (survivor 23 only, as before) among them. Hold +0.086 ns, 14,951 synthesized
cells, 2.142e5 um2 of cells (sign-off's figure).

Flat timing, run on the same databases beside the top's sign-off (``make flat-timing`` with an output folder of its
own), failed setup in the functional mode at ss with -0.186 ns and passed the other 47 items; its path was not read.

What was read of the causes, and what was not:

- ``rwd_req_ready`` is still the AND of the rewind engine's accept flag with the core reset from the west. The fourth
  round's count read +0.008 ns where sign-off reads -0.0015 ns. Nothing bounds the ECO's estimate (README).
- The port skew comes with the clock tree at the south-west corner. The spare group for ``output119`` now stands at
  (486, 20) um, beside partition 0; the ECO split the leaves that reach it (``clknet_4_8__leaf`` of the
  ``u_correlator_0`` tap, 1,188 um, and ``clknet_4_0__leaf``, 879 um, in round 1, ``clknet_2_2_0``, 1,356 um, in round
  2), and its far-sink rule moved the core reset synchronizer's clock pins onto ``clknet_4_0__leaf``. Which of these
  puts ``u_core_reset/_2_`` 0.597 ns after the port registers' mean was not traced.
- The tt slew is on ``reg_clk``: round 2's span rule split ``clknet_1_0_0_clock_entry_reg_clk_out`` (1,467 um) and
  sent 11 loads to a buffer at (83.4, 497.2) um. The net behind ``u_register_block/_2846_/CLK`` was not read.
- The LVS error, the ``levels`` failure and, presumably, the power of 41.25 mW (release 1.4 read 140.68 mW with its
  four partitions) share one cause in the run's set-up: this run passed ``-D build=`` an absolute folder outside the
  checkout, and the partition's sign-off report then holds no input under that folder (release 1.4's report, from a
  ``build`` link inside the checkout, names ``build/correlator/6_final.gds`` with its digest), and the top's LVS finds
  no sign-off of the partition's GDS in it, presumably for that reason. The power figure was not read further. The
  next run must use a ``build`` link in its checkout and the default ``BUILD_ROOT``.

Own checks of (e)
-----------------

``make signoff`` ran them after the top's sign-off, on the same build. ``xcheck``, both levels' ``scan-check``
(29,633 flops on 18 chains at the top), ``spare-check`` (34 groups at the top, ``band`` within 353 um of a group),
``clock-report``, ``clock-skew`` and ``ir-sum`` passed; ``flat-timing`` failed one item::

    FAIL setup/func/ss_100C_1v60 WNS -0.186 ns, TNS -0.186 ns

The clock report gave all ``core_clk`` registers 6.182 to 7.374 ns at ss (release 1.4: 6.354 to 7.078 ns) and
``reg_clk``'s 6.802 to 7.878 ns. ``clock-skew`` allows ``reg_clk`` to lag by 0.084 ns (tt) and lead by 0.308 ns (ff),
against 0.214 and 0.301 ns in release 1.4. ``ir-sum`` read 0.431% and 0.615%, with the top at 0.410% and 0.598%
against release 1.4's 1.025% and 1.013%; with the power figure above this suggests that the top's sign-off counted
no partition current, which was not read further. None of these figures is a result of a signed-off layout.
