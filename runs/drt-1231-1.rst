drt-1231-1: why the ECO's route sessions stopped on reset pins
==============================================================

Before commit d728cf5, the first route session of every ECO round stopped in the router's first pass with
``DRT-1231`` on the ``RESET_B`` pin of an ``sdfrtp_1`` whose net had kept its wires. Since d728cf5 the edit session
has routed every such reset net again in advance, and clean-signoff-5, 6 and 7 routed each round in one session. That
rule treated the symptom. This record finds the cause and replaces the rule (commit 804b08f).

Cause
-----

We read the router's source (OpenROAD ``drt``, ``FlexDR_init.cpp``). In an incremental route, a worker takes as pins
of a net that keeps its wires the pins on which one of those wires ends inside its box, on the wire's own layer. It
then keeps only those of each pin's access points that lie inside its box, and stops with ``DRT-1231`` when none is
left. The router writes every wire back cut at the edges of the workers that routed it, and its first pass always
divides the die into workers of 7 gcells from the gcell grid's origin (48.3 um here).

The only edit database still kept in which a route session stopped comes from a scratch top build made while d728cf5
was being written. Its session stopped like this::

    [ERROR DRT-1231] Pin u_island_1/u_resampler/_697_/RESET_B does not have access point

``_697_`` stands at (1970.180, 737.120) um, flipped (MX). The met1 of its ``RESET_B`` runs from x = 1976.625 to
1980.355 um, and its access point is at x = 1980.070. Net ``net5184`` leaves that point eastward on met1 and was cut at
x = 1980.300 um, which is 41 workers of 48.3 um and lies inside the pin::

    NEW met1 ( 1980070 738990 0 ) ( 1980300 * )
    NEW met1 ( 1980300 738990 0 ) ( 1990650 * 0 )

The worker east of that line meets the cut end on the pin, so it takes the pin, but the next met2 track (x = 1980.530)
lies beyond the pin's end and the worker gets no access point. A cut met1 end can only land on a pin that has met1.
``RESET_B`` is the only signal pin of ``sdfrtp_1`` with met1 (3.7 um of it), which explains why every stop was on one.
The kit has 56 such pins, among them ``dfrtp`` ``RESET_B``, ``fa`` ``A`` and ``B`` and ``dlclkp`` ``CLK``. The cell's
placement is legal and nothing near it had moved, so the pin's geometry and the router's grid are the cause, not
the placement. A placement rule that keeps such pins off the 48.3 um lines would also work, but it would constrain
every reset flop for the sake of a few nets.

Fix
---

``split_pin_nets`` (``flow/lib/eco.tcl``) finds every pin on which a wire of its own net ends exactly on a first-pass
worker line. The ECO's edit session routes those nets again. Every later route of a database that a
``detailed_route`` has written looks for them first: the ECO route session before each of its routes, and the route
stage before each antenna round. The retry loop stays as a guard. The rule for every ``sdfrtp`` reset net is gone.

===============================================  ==================  ============================================
Database                                         ``split_pin_nets``  Route of that database
===============================================  ==================  ============================================
scratch top, ECO edit (the stop above)           1: ``net5184`` at   as it is: stops with DRT-1231 on ``_697_``
                                                 ``_697_/RESET_B``   in the first pass;
                                                                     only ``net5184`` unrouted: clean, 0 markers,
                                                                     4 min 21 s at 8 threads
scratch top, 6_final                             1 (the same pin)    not run
clean-signoff-7 top: 5_2_route_unrepaired,       0 each              the run routed each ECO round in one session
6_final, 7_eco_edit, 7_eco
clean-signoff-7 partition: 5_2_route_unrepaired  0 each              not run
and 6_final
clean-signoff-6 top: 5_2_route_unrepaired,       0 each              not run
6_final, 7_eco; partition 6_final
===============================================  ==================  ============================================

Both route trials read the edit database with ``read_db`` alone and ran
``detailed_route -droute_end_iter 64 -verbose 1`` at 8 threads, as the ECO's route session does. They used a scratch
copy of the search. The committed procedure, run on the same database, found the same single pin and no other,
routed that net again by incremental global route, and found none on a second call.

Not covered
-----------

The search looks only at the first pass's worker lines, because that pass runs every worker and every recorded stop
came in it. Later passes use other offsets but run only workers that hold markers, and no stop has been seen in
them. The clean run of the new flow is recorded in ``clean-signoff-8.rst``.
