clean-signoff-6: partition outputs at their budgets in the top's repair; flat budgets met, top setup and met5 missed
=================================================================================================================

``make signoff`` ran at commit c7c5cb7 from an empty build (a fresh worktree whose ``build`` links to an empty
folder), at the pinned 8 threads, from 10:10 to 11:40 (5,426 s). Against clean-signoff-5 it carries the ECO's
useful-skew step for input-port registers (b576652, fef51ae) and the top's repair sessions timing the partitions'
outputs at their budgets (8738069, c7c5cb7). The partition signs off. Every flat-timing budget item now passes; the
top misses setup at ss on the rewind port again, and sign-off's deck finds met5 spacing errors on one net that the
router's own check had passed::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    fail setup/func/ss_100C_1v60: -0.35655 ns (at least 0), rwd_ready to u_rewind_engine/_1909_/D; 12 of 9543 endpoints miss, by 2.491 ns in all [open: ...]
    FAIL  routing      5 of 6 items passed, 299 s
            fail rules/Metal_Spacing/met5: 6 in .../routing/violations.txt: net4790 at 1167.940 744.050 um, net4790 at 1356.195 744.390 um, ...
    FAIL  drc          3 of 4 items passed, 1194 s
            fail rule/m5.2: 4 of 'm5.2 : min. m5 spacing : 1.6um' at (1358.38, 744.05) in sync_bank, (1358.58, 744.05) in sync_bank, (1357.80, 744.39) in sync_bank and 1 more
    fail setup_slack_ns: -0.35655, recorded as 0.19478 (within 0.267) [open: ...]
    fail wire_length_um: 2.0632e+06, recorded as 2.0218e+06 (within 4.04e+04) [open: ...]
    SIGNOFF FAIL sync_bank (not signed off): 26 passed; failed: routing, drc; open: slack, record; not applicable: lock, frozen, rebuilt, faults

Stages and wall time
--------------------

==================  ==========  ======================
Stage               correlator  sync_bank
==================  ==========  ======================
3_global_place      49 s        217 s
4_cts               22 s        171 s
5_1_global_route    34 s        81 s
5_2_route           488 s       1,146 s
6_final             31 s        75 s
7_eco round 1       (none)      91 s edit, 1,002 s route, 1 session
7_eco round 2       (none)      63 s edit, 354 s route, 1 session
sign-off            about 9 min about 35 min (drc 1,194 s)
==================  ==========  ======================

Every ECO round routed in one session: the pin-access stop (DRT-1231) did not occur, so the retry loop was not
needed (as in clean-signoff-5).

Figures
-------

==========  ===============================  ========  ========  ========  ========  ==============  =======
Level       Stage                            WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC             IR VDD
==========  ===============================  ========  ========  ========  ========  ==============  =======
correlator  sign-off                         +0.535    0         +0.109    0         0 (drc)         0.018%
sync_bank   global route (ss, budgets)       -0.156    -1.093    +0.124    0         (none)          (flow)
sync_bank   final, before ECO                -0.095    -0.273    +0.112    0         0 (router)      (flow)
sync_bank   ECO round 1, routed              -0.160    -0.718    +0.072    0         0 (router)      (flow)
sync_bank   ECO round 2, routed              -0.364    -2.578    +0.076    0         0 (router)      (flow)
sync_bank   sign-off                         -0.357 *  -2.491 *  +0.076 *  0         4 m5.2 *        1.002% *
==========  ===============================  ========  ========  ========  ========  ==============  =======

Figures marked * are sign-off's own; the flow's rows are its slack lines at ss (setup) and the worst corner (hold).
The top's sign-off power is 137.52 mW, its cell area 204,680 um2, its wire length 2.0632e6 um. ``xcheck``,
``scan-check`` (both levels), ``clock-report`` and ``ir-sum`` (1.020% VDD, 1.005% VSS) pass. ``flat-timing``
fails one item of 48: setup/func/ss_100C_1v60, WNS -0.169 ns, the rewind port path of the slack row, flat.

Partition budgets
-----------------

Every budget item passes at all four placements, both modes and both corners, where clean-signoff-5 failed four.
The worst margins at ss: setup +0.423 ns at ``u_correlator_3/res_tag[13]`` (-0.064 ns in clean-signoff-5), hold
+0.061 ns at ``u_correlator_2/res_bin[0]`` (-0.002 ns at ``res_bin[2]`` in clean-signoff-5); at ff the worst hold
margin is +0.131 ns. The top's repair sessions timed the partitions' outputs at their budgets (408 arcs at three
corners in the ECO, 272 at two in the tree and global-route stages).

The setup miss
--------------

The worst path is the one of clean-signoff-5: ``rwd_ready`` through ``u_rewind_engine``'s ``or4_4`` (1.376 ns at
ss) and three ``buf_16`` on nets of 0.17 to 0.21 pF to the stream register ``_1909_``, captured about 0.58 ns before
the launch reference's late arrival. Round 1's edit started at -0.095 ns; the useful-skew step took only registers
missing by more than the margin (0.15 ns), so it found none, repair reached +0.071 ns on unextracted new nets, and
the routed round read -0.160 ns. Round 2's step gave one register a delay cell, repair reached -0.010 ns with
resizing alone, and the routed round read -0.364 ns. Commit 16ad9e1 lets the step take every input-port register
that misses the margin, once a register.

The met5 errors
---------------

Net4790 (``cfg_offset_base[2]`` of ``u_correlator_0``, from the register block) turns back on itself on met5 near
(1356, 744) and near (1168, 744): two of its own 1.6 um wires run 0.7 um apart, a notch that the router's check
passed (0 markers in both route sessions) and the deck's m5.2 rule fails. No earlier clean run had one. Commit
16ad9e1 adds a check to the ECO's last route session (``met5_notch_nets``): on this run's routed top it finds
net4790 at (1357.1, 744.4) and no other net; a net found loses its wires and is routed again, up to two passes,
and any notch left is reported in the stage's report.

Trial of commit 16ad9e1 on this run's database
----------------------------------------------

A third ECO round at commit 16ad9e1, run by hand on a copy of this run's routed top (``eco.tcl`` with
``ECO_ROUND=3``, then ``eco_route.tcl``), gave 21 input-port registers a delay cell, up to 0.430 ns after the mean.
Its repair reached +0.189 ns on unextracted new nets, and the routed round read::

    sync_bank 7_eco: 0 met5 notches left after 0 passes
    sync_bank 7_eco: after ss_100C_1v60 setup 0.186 (tns 0.000) hold 0.183 (tns 0.000) tt_025C_1v80 setup 3.079 ...
        ff_n40C_1v95 setup 4.253 (tns 0.000) hold 0.075 (tns 0.000), 0 slew and 0 capacitance violations, router markers 0, antenna violations 0

``signoff run --only clocks,slack,electrical`` on that database passed clocks (port skew included) and electrical,
with setup +0.190 ns and hold +0.076 ns; its slack check failed only on the pending row, which has nothing left to
hold open. The rest of sign-off (drc, lvs, flat timing) was not run on it. A route session run again on this run's
final database (no edit) rerouted net4790 without its notch, and the check then found none; a session that was made
to find net4790 tests the branch that routes a net again.
