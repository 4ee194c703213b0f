clean-signoff-8: both levels signed off with the cut-wire rule in place of the reset-net rule
==============================================================================================

``make signoff`` ran at commit 804b08f from an empty build (a fresh worktree whose ``build`` links to an empty
folder), at the pinned 8 threads, from 16:09 to 18:00 (6,671 s). Against clean-signoff-7 it carries one flow change.
Before each incremental route, the route and ECO stages route again every net whose kept wire is cut on a pin at a
worker line of the router's first pass (``runs/drt-1231-1.rst``), and the ECO no longer routes every ``sdfrtp`` reset
net again. Both levels sign off, and every own check passes::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sync_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults

Stages and wall time
--------------------

==================  ==========  ======================
Stage               correlator  sync_bank
==================  ==========  ======================
1_synth             6 s         7 s (14,481 cells)
3_global_place      62 s        278 s
4_cts               26 s        250 s
5_1_global_route    42 s        144 s
5_2_route           591 s       1,440 s
6_final             39 s        82 s
7_eco round 1       (none)      120 s edit, 1,164 s route, 1 session
7_eco round 2       (none)      57 s edit, 354 s route, 1 session
sign-off            12 min      about 25 min (drc 1,476 s)
==================  ==========  ======================

The partition's views and output budgets are the same bytes as clean-signoff-7's, and the top up to its final stage
gave the same figures. The cut-wire search found nothing in either level's antenna rounds or in either ECO round
(``0 nets with a wire cut on a pin at the router's worker line routed again``, every time). The ECO's first round
therefore routed 500 nets again where clean-signoff-7 routed 555, the 55 reset nets being the difference. Every ECO
round routed in one session, and the retry loop was not needed. The met5 notch check found none.

Figures
-------

==========  ===============================  ========  ========  ========  ========  ==============  =======
Level       Stage                            WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC             IR VDD
==========  ===============================  ========  ========  ========  ========  ==============  =======
correlator  sign-off                         +0.535 *  0         +0.109 *  0         0 (drc) *       0.018% *
sync_bank   global route (ss, budgets)       -0.156    -1.093    +0.124    0         (none)          (flow)
sync_bank   final, before ECO                -0.095    -0.273    +0.112    0         0 (router)      (flow)
sync_bank   ECO round 1, routed              +0.157    0         +0.072    0         0 (router)      (flow)
sync_bank   ECO round 2, routed              +0.157    0         +0.071    0         0 (router)      (flow)
sync_bank   sign-off                         +0.164 *  0 *       +0.072 *  0         0 (drc) *       1.002% *
==========  ===============================  ========  ========  ========  ========  ==============  =======

Figures marked * are sign-off's own. The flow's rows are its slack lines at ss (setup) and at ff (hold). The top's
sign-off gives 137.57 mW at the workload, 204,450 um2 of cells, 2.0659e6 um of wire, LVS 11 of 11, DRC 3 of 3, and IR
1.002% VDD and 0.990% VSS. There are 21,868 placed cells at the top and 16,415 in each partition, 87,528 in all (taps,
decap and fill aside). Round 1 of the ECO gave 15 input-port registers a delay cell on their clock pin, up to 0.377 ns
after the mean arrival at ss. Round 2 repaired the one slew and two capacitance misses that round 1 left.

==========================  ===============  ===============
Top figure                  clean-signoff-7  clean-signoff-8
==========================  ===============  ===============
Setup, sign-off (ss)        +0.160 ns        +0.164 ns
Hold, sign-off (ff)         +0.073 ns        +0.072 ns
Setup, flat (ss)            +0.145 ns        +0.109 ns
Hold, flat (ff)             +0.022 ns        +0.028 ns
Worst result setup margin   +0.376 ns        +0.320 ns
Worst result hold margin    +0.058 ns        +0.055 ns
Worst input setup margin    +0.648 ns        +0.652 ns
Placed cells, top           21,849           21,868
Wire length                 2.0662e6 um      2.0659e6 um
Power                       137.57 mW        137.57 mW
==========================  ===============  ===============

Own checks
----------

All pass on this build:

- ``xcheck``: every control output is known at 779 edges after reset.
- ``scan-check``: the partition has 4 chains (1,664 to 1,665 flops), and 29,410 flops are traced on the top's 18 chains.
- ``flat-timing``: 48 of 48 items. Setup +0.109 ns (func, ss), hold +0.176 ns (ss) and +0.028 ns (ff). Every
  partition budget is met at all four placements. The worst result setup margin is +0.320 ns (``u_correlator_3``
  ``res_tag[13]``, ss), the worst result hold margin +0.055 ns (``u_correlator_2`` ``res_tag[2]``, ss), and the worst
  input setup margin +0.652 ns (``u_correlator_3`` ``scan_en``, ss).
- ``clock-report``: at ss the core_clk registers see 5.979 to 7.129 ns (mean 6.499), the partitions' top stations
  6.527 to 6.740 ns, and the SRAM clock pins 6.315 to 6.743 ns.
- ``ir-sum``: VDD 0.018% + 1.002% = 1.020% and VSS 0.016% + 0.990% = 1.006% (limit 3%). Utilisation at the floorplan is
  49.3% and 46.1%.

Release 1.2
-----------

``signoff run --release`` of both levels at commit 608e4ab, on this run's build, from the checkout whose ``build``
links to it::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sync_bank: 31 passed; not applicable: frozen, rebuilt, faults

The lock check ran here and not in the clean run's worktree, which had no locked limits beside it. Commit 608e4ab is
tagged ``v1.2``. ``runs/sync_bank.png`` is this build's top after its ECO (``make placed-picture``).

Not checked here
----------------

The cut-wire search found no pin in this run, so its reroute branch ran only on the scratch database of
``runs/drt-1231-1.rst``. Flat setup is 0.036 ns lower than in clean-signoff-7 and was not traced path by path. It
still passes with 0.109 ns to spare.
