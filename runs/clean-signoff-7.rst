clean-signoff-7: both levels signed off from one clean build, every own check passing
======================================================================================

``make signoff`` ran at commit 16ad9e1 from an empty build (a fresh worktree whose ``build`` links to an empty
folder), at the pinned 8 threads, from 12:23 to 14:06 (6,149 s). Against clean-signoff-6 it carries the ECO's
useful-skew step for every input-port register that misses the setup margin, and the last route session's check for
met5 notches. The partition signs off. The top's own checks all pass, and its verdict failed only on the rows of
``signoff/pending`` that had held clean-signoff-5's misses open, and on the recorded wire length, which the capture
registers beside the SRAM pins had moved::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  slack        42 of 43 items passed, 229 s
            fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row sync_bank:slack:setup/func/ss_100C_1v60: remove the row
    FAIL  record       16 of 18 items passed, 0 s
            fail pending/setup_slack_ns: nothing fails under the pending row sync_bank:record:setup_slack_ns: remove the row
            fail wire_length_um: 2.0662e+06, recorded as 2.0218e+06 (within 4.04e+04) [open: ...]
    SIGNOFF FAIL sync_bank (not signed off): 28 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, faults

Commit a83cbaa then empties ``signoff/pending`` and writes the top's figures of this build into ``runs/signoff.csv``
with ``signoff run --record`` on the checks that make them (size, placement, routing, slack, power, constrained,
exceptions). No flow file changed between 16ad9e1 and a83cbaa. ``signoff run --release`` of both levels at a83cbaa
on this build is recorded in the release section below.

Stages and wall time
--------------------

==================  ==========  ======================
Stage               correlator  sync_bank
==================  ==========  ======================
1_synth             4 s         7 s (14,481 cells)
3_global_place      48 s        216 s
4_cts               20 s        134 s
5_1_global_route    32 s        87 s
5_2_route           504 s       1,463 s
6_final             28 s        86 s
7_eco round 1       (none)      114 s edit, 1,094 s route, 1 session
7_eco round 2       (none)      66 s edit, 231 s route, 1 session
sign-off            about 9 min about 35 min (drc 1,580 s)
==================  ==========  ======================

Every ECO round routed in one session: the pin-access stop (DRT-1231) did not occur, and the retry loop was not
needed. The met5 notch check found none in either round (``0 met5 notches left after 0 passes``).

Figures
-------

==========  ===============================  ========  ========  ========  ========  ==============  =======
Level       Stage                            WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC             IR VDD
==========  ===============================  ========  ========  ========  ========  ==============  =======
correlator  sign-off                         +0.535 *  0         +0.109 *  0         0 (drc) *       0.018% *
sync_bank   global route (ss, budgets)       -0.156    -1.093    +0.124    0         (none)          (flow)
sync_bank   final, before ECO                -0.095    -0.273    +0.112    0         0 (router)      (flow)
sync_bank   ECO round 1, routed              +0.152    0         +0.072    0         0 (router)      (flow)
sync_bank   ECO round 2, routed              +0.153    0         +0.072    0         0 (router)      (flow)
sync_bank   sign-off                         +0.160 *  0 *       +0.073 *  0         0 (drc) *       1.002% *
==========  ===============================  ========  ========  ========  ========  ==============  =======

Figures marked * are sign-off's own; the flow's rows are its slack lines at ss (setup) and the worst corner (hold).
The top's sign-off: 137.57 mW at the workload, 204,430 um2 of cells, 2.0662e6 um of wire, 18,047 timed endpoints, LVS
11 of 11, DRC 3 of 3, IR 1.002% VDD and 0.990% VSS. Placed cells: 21,849 at the top and 16,415 in each partition,
87,509 in all (taps, decap and fill aside). Round 1 of the ECO gave 15 input-port registers a delay cell on their clock
pin, up to 0.377 ns after the mean arrival at ss; round 2 repaired the one slew and two capacitance misses that round 1
left.

Own checks
----------

All pass on this build:

- ``xcheck``: every control output known at 779 edges after reset.
- ``scan-check``: partition 4 chains (1,664 to 1,665 flops), top 18 chains, 29,410 flops traced.
- ``flat-timing``: 48 of 48 items. Setup +0.145 ns (func, ss), hold +0.173 ns (ss) and +0.022 ns (ff); every
  partition budget at all four placements, worst result setup margin +0.376 ns (``u_correlator_3``, ss), worst result
  hold margin +0.058 ns (``u_correlator_2``, ss); worst input setup margin +0.648 ns (``u_correlator_3``, ss).
- ``clock-report``: at ss the core_clk registers 5.979 to 7.128 ns (mean 6.500), the partitions' top stations 6.528 to
  6.739 ns, the SRAM clock pins 6.316 to 6.745 ns.
- ``ir-sum``: VDD 0.018% + 1.002% = 1.020%, VSS 0.016% + 0.990% = 1.006% (limit 3%); utilisation at the floorplan 49.3%
  and 46.1%.

Flat hold at ff (+0.022 ns) is 0.05 ns below the top's sign-off hold (+0.073 ns), which reads the partitions' views;
``u_correlator_3/res_tag[13]``'s setup budget margin, -0.064 ns in clean-signoff-5, is +0.376 ns at the worst pin of
that placement here.

Release 1.1
-----------

``signoff run --release`` of both levels at commit a83cbaa, on this run's build, from a worktree whose ``build`` links
to it::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sync_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults

Commit a83cbaa is tagged ``v1.1``. The generated tables of the specification and the integration notes (bus plan, port
budgets, pins, supply feeds, scan chains) and ``runs/sync_bank.png`` (the top after its ECO, ``make placed-picture``)
come from this build, and so does ``runs/correlator.png`` (the partition's GDS, ``make picture``; the placement
picture of the partition came out at 724 kB and was not committed).
