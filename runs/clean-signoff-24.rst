clean-signoff-24: every clock leaf judged, repeater chains along long nets, spares for cells over macros
========================================================================================================

``make signoff`` from an empty build, on the machine of clean-signoff-21 to -23, after the three misses of
clean-signoff-23 (README, status) were traced. Times are the make logs' and files' times, UTC. The RTL is main's
(the mends of the freeze note); the partition's flow is unchanged.

====================  ========  =======  ==============  ==========================================================
Run                   Commit    Threads  Time            Result
====================  ========  =======  ==============  ==========================================================
clean-signoff-24      6d691c9   8        11:47 to 13:31  flow to the ECO's second round; stopped in the top's
                      52190da                            sign-off (ECO left setup -0.346 ns, 13 slew violations)
clean-signoff-24 (b)  5e49e81   8        13:31 to 13:57  the ECO again on the same final database; stopped in
                                                         round 2 (round 1 left setup -0.166 ns)
clean-signoff-24 (c)  e3a7d2f   8        13:58 to 15:18  the ECO again, then sign-off and the own checks
====================  ========  =======  ==============  ==========================================================

Each restart took a new commit into the run's checkout and ran ``make signoff`` again; the stages' stamps kept the
partition and every top stage up to ``6_final`` (only the ECO's files changed), so the three parts are one build of
commit e3a7d2f. Trials on copies of databases ran beside it at 6 threads (below).

The three misses of clean-signoff-23
------------------------------------

Clock slew at tt (151.63 ps at ``spare28_sdfrtp_1_1/CLK``). The flop's leaf was
``clknet_4_7__leaf_clock_tap_u_correlator_0_out``: a net of the tree builder's top levels that drives registers
itself (ten queue registers and the spare flop, which stood 510 um from the ``clkbuf_16``). The ECO judged only nets
named ``clknet_leaf_*`` as leaves, for slew and for far sinks, so it never read this one; its own extraction read
0.15 ns at tt at the flop, as sign-off did. Commit 6d691c9 judged every ``clknet_*leaf_*`` net. Its edit session on
a copy of clean-signoff-23's final database split twelve nets of that form that drive leaf buffers (150 to 235 ps at
the buffers' inputs, which sign-off does not judge) and moved a register onto one, and was stopped. Commit 52190da
takes a leaf to be a builder's net that drives no further net of the tree; the same session then split the two
leaves holding spare flops about 510 um out, and the clean-signoff-21 leaf rule's split of
``clknet_leaf_26_clock_tap_u_correlator_1_out``, and nothing else.

Slew at ss (1.625 ns at ``place5534/A``). The second round had found the net from the ``smp_valid`` path's port
buffers to ``place5534`` over its margin and, its driver being a ``buf_8`` already, put a ``buf_8`` repeater beside
the driver. That left the 2,080 um of wire (0.41 pF) behind the repeater. Commit 6d691c9 gives such a net, whose loads
stand together further from the driver than 800 um, a chain of ``buf_8`` repeaters along an L-shaped path that
avoids the macros.

``spare-check`` (a history controller cell 490 um from a group). The cell was ``u_history_ram_3/_04_``, the
inverter on SRAM 3's ``csb1``, which global placement had left over the SRAM's north-east corner. The spare
placement left cells over macros out, and legalisation then put this one 5 um above the SRAM, out of the groups'
reach. Commit 6d691c9 counts such a cell at the nearest point past the macro's edge and halo. On clean-signoff-23's
global placement the history controller's farthest cell then lay 377 um from a group (31 groups instead of 30);
clean-signoff-24's own global placement took 32 groups (448 spare cells).

ECO trials on a copy of clean-signoff-23's final database
---------------------------------------------------------

At 52190da (6 threads): round 1 read +0.154 ns of setup once routed, round 2 +0.178 ns with no slew or capacitance
violation but -0.007 ns of hold at tt, on a ``core_events`` to ``register_block`` crossing whose ``reg_clk`` side
runs through the tree level that the span rule had split in both rounds. A third round (same commit) split
``clknet_0_clock_entry_reg_clk_out`` (1,346 um) and ended at setup +0.176 ns, hold +0.019 ns at ss, +0.124 ns at tt
and +0.052 ns at ff, no slew or capacitance violation, on the ECO's own count. Commit 5e49e81 runs three rounds.

clean-signoff-24's ECO
----------------------

Up to the final database the run matched clean-signoff-23's figures closely (global route: setup -0.376 ns at ss
against -0.258 ns). Its ECO's first round (52190da) read +0.173 ns on its estimate and -0.337 ns once routed, on
``rwd_req_ready``: the AND of the rewind engine's accept flag with the core reset
(``assign rwd_req_ready = accept_open & core_rst_n_sync``), whose reset came from the synchronizer in the west
(x = 730 um) to the gate at x = 4,487 um through three buffers of placement repair's reset tree (``buf_16`` and
``buf_12`` with 18 and 19 loads, 2.7 ns at ss). The round had sized that tree's buffers, and its estimate leaves the
rerouted nets' wires out. The second round ended at -0.346 ns with 13 pins at 1.517 ns of slew behind a hold buffer.

Commit 7889e97 gives an output port whose worst path reaches a gate through two or more buffers a chain of repeaters
of its own from the tree's root net (five ``buf_8``, 4,194 um). Run again from the same final database (b), the
first round read -0.166 ns once routed: the chain's last repeater drove 34 pins, the AND gate and 33 antenna diodes
that the route session's antenna repair had put on its 700 um wire to the gate (0.18 pF; 0.59 ns in the repeater,
0.78 ns in the gate). Commit e3a7d2f holds the chains against repair (dont_touch on their cells and nets during
``repair_timing``); its message takes the 34 pins for loads of the reset tree, which they were not, and the hold
changed nothing in this run (c), whose first round again ended at -0.166 ns.

The ECO of (c), three rounds at e3a7d2f (routed figures, the ECO's own count, partition outputs at their budgets):

=====  =========================================================================================================
Round  Result
=====  =========================================================================================================
1      setup -0.166 ns at ss (``rwd_req_ready``); hold +0.029, +0.101, +0.093 ns at ss, tt, ff; no slew violation
2      split ``reg_clk``'s ``clknet_1_0_0`` again (1,439 um); setup -0.286 ns, hold -0.012 ns at tt, 26 slew and 2
       capacitance violations
3      split ``reg_clk``'s ``clknet_0`` (1,348 um); setup +0.200 ns, hold +0.062, +0.126, +0.092 ns; no slew or
       capacitance violation
=====  =========================================================================================================

Commit 649332a puts the chain's last repeater beside its gate, so that no long wire ends on the gate's input. It
was tried on a copy of the run's final database at 6 threads (below); the run itself is e3a7d2f's.

Sign-off of (c)
---------------

The partition passed (28 checks, setup +0.527 ns, hold +0.112 ns, its figures of clean-signoff-21 and -23). The
top passed every check but three items: ``record`` (open: the figures were release 1.3's) and, in ``electrical`` and
``clocks``, the pending rows of clean-signoff-23's two misses, under which nothing failed any more::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row sync_bank:electrical:slew/*/ss_100C_1v60: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row sync_bank:clocks:slew/*/tt_025C_1v80: remove the row
    OPEN  record       15 of 17 items passed
    SIGNOFF FAIL sync_bank (not signed off): 27 passed; failed: clocks, electrical; open: record

Its figures: setup +0.200 ns at ss and hold +0.092 ns, 14,923 synthesized cells, 214,296 um2 of cells, 140.68 mW,
DRC and LVS clean (DRC 1,539 s). Every own check passed: ``xcheck``; ``scan-check`` (29,625 flops on 18 chains at the
top); ``spare-check`` (32 groups at the top, the history controller within 377 um of a group, every control unit 78%
to 95% within 150 um); ``flat-timing`` (48 of 48: setup +0.058 ns at ss, hold +0.061 ns at ss and +0.083 ns at ff;
worst result setup margin +0.338 ns, ``u_correlator_3``); ``clock-report`` (all ``core_clk`` registers 6.354 to
7.078 ns at ss); ``clock-skew`` (``reg_clk`` may lag by 0.214 ns and lead by 0.301 ns, both at ff); ``ir-sum``
(1.045% and 1.031%).

Release 1.4
-----------

``signoff run --record --only size,placement,routing,slack,power,constrained,exceptions,bench`` on both levels of the
run's build wrote ``runs/signoff.csv``, and the two stale rows, the record row and the spare-check row left
``signoff/pending``, which is gone (commits 3a70a0f and b335a26). ``signoff run --release`` at b335a26 on the same
build, in a checkout of that commit, with ``--out`` folders of their own::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS sync_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults

No flow file differs between e3a7d2f and b335a26 (only the run record, the pending rows and ``runs/signoff.csv``).
Tag ``v1.4`` is on b335a26. ``make handoff RUN_NAME=clean-signoff-24`` in that checkout on the same build wrote 24
files and its manifest (commit b335a26, tree clean), with 128 signal ports alike in the partition's netlists, LEF
and three Liberty views and 242 at the top. The generated tables of the integration notes and the specification
(pins, supply feeds, scan chains, spare groups, bus plan, port budgets) and the clock split column come from this
build (``make integration-tables``, ``scan-table``, ``spare-table``, ``bus-plan``, ``spec-tables``, ``clock-split``).

After the release, commit ca6653e folded the ECO's three new driver lookups into one procedure and corrected the
comment on the output chains' hold. Its first-round edit session on a copy of this run's final database (8 threads)
wrote the same 23 report lines as the run's own round 1; the release keeps e3a7d2f's text of ``flow/stages/eco.tcl``.
