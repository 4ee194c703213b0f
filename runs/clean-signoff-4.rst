clean-signoff-4: the rewind engine fix and diode room, stopped in the top's ECO
===============================================================================

``make signoff`` ran at commit 4eb0321 from an empty build, at the pinned 8 threads. Against clean-signoff-3 it
carries the rewind engine fix of commit 734f6c1 and the route stage's room for diodes (decap and fill cells beside each
violating gate come out before the diodes go in). The partition signed off::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The top routed: the route stage's four antenna rounds placed every diode (774, 166 and 78 in the first three, no
placement failure), and the final stage left 0 router markers and one antenna net for the ECO. The ECO's first route
session then stopped on its placement check::

    [WARNING DPL-0005] Overlap check failed (1).
     u_history_ram_2/_68_ (sky130_fd_sc_hd__sdfxtp_4) overlaps ANTENNA_2930 (sky130_fd_sc_hd__diode_2)
    [ERROR DPL-0033] detailed placement checks failed.
    Error: eco_route.tcl, 110 DPL-0033

The run was stopped there.

Figures
-------

==========================  ==================  =========================================================
Top                         clean-signoff-4     Note
==========================  ==================  =========================================================
Synthesized cells           14,481              14,424 before the rewind engine fix
5_1 WNS / TNS (ss)          -0.239 / -0.624 ns  -0.306 / -8.431 ns in clean-signoff-2
5_1 hold (ff)               +0.117 ns
6_final WNS / TNS (ss)      -0.306 / -0.660 ns  AXI and scan paths, as in clean-signoff-2
6_final hold                -0.110 ns (ss)      SRAM outputs into their capture registers, now a few
                                                microns of wire; the ECO's hold repair takes them
ECO round 1, after repair   +0.160 ns setup     the flow's estimate before routing
SRAM outputs with a         0 of 256            138 in round G, 133 in clean-signoff-2
repeater from the ECO
==========================  ==================  =========================================================

Cause and fix
-------------

The ECO resized the capture register ``u_history_ram_2/_68_`` to ``sdfxtp_4``. The capture registers were still fixed,
as placed before global placement, so legalisation could not move it, and an antenna diode from the route stage stood in
the room that the placement had left for its strongest drive. The registers are now fixed for global placement only
and movable afterwards, so that a resized one moves aside (commit 30f52da). The next clean run starts from that commit.
