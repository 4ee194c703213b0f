Timing ECO on the routed top (run sync_bank-eco-1)
==================================================

What ran
--------

The ECO stage ``7_eco`` on the routed database of sync_bank-route-2 (``6_final.odb`` and its SPEFs at the three
corners), at four threads. Rounds A to E started from the same database; each took the fixes that the one before
called for. Rounds B to E ran their sessions by hand in folders of their own (``flow/stages/eco.tcl``, then
``flow/stages/eco_route.tcl`` until it ended with status 0), as the Makefile runs them; the database of round C was
then signed off in full, and so was round E's, which commit 49d92ee builds. Round F is the stage of the commit
that follows this record.

=====  ===============================================  ==========================================================
Round  Change                                           Result
=====  ===============================================  ==========================================================
A      edit and route in separate sessions, a new       0 router markers after two sessions, 0 antenna nets after
       session after each DRT-1231 stop                 three rounds; stopped in fill: check_placement counted a
                                                        padded cell beside a fill cell
B      repeaters for ``scan_mode``, its 27 antenna      ``repair_antennas`` crashed (SIGSEGV in setDiodeLoc);
       diodes removed; drivers of nets over the         run again with the diodes kept: 0 router markers, 1
       limits strengthened or buffered                  antenna net, 23 slew and 2 capacitance pins (flow's
                                                        extraction), setup +0.011 ns at ss
C      the diodes stay on the repeated nets; buffers    signed off in full: slack and antenna pass; 15 slew pins
       on the partitions' scan paths upsized; padding   (worst 1.531 ns of 1.5), one SRAM output at 47.4 fF of
       cleared before fill                              27.6, one ``reg_clk`` register at 156.8 ps of 150
D      slew margin of 0.15 ns for the ECO's own         stopped for E before its route ended
       repeaters, macro repeaters outside the halo,
       setup margin 0.15 ns
E      register clock pins over 200 um from their       signed off in full: SIGNOFF OPEN, 28 passed; open: one
       leaf move to a nearer leaf                       antenna net and one SRAM output at 28.19 fF of 27.56
F      the SRAM outputs get the capacitance margin;     flow's extraction: 0 antenna nets, 0 router markers,
       a gate that the antenna rounds leave gets a      setup +0.073 ns at ss, 0 slew pins, 2 SRAM outputs over
       buffer; a DRT-1231 stop unroutes every net on    (31.3 and 30.3 fF of 27.56); its sign-off run had not
       that pin of that cell                            ended when this record was written; signed off in
                                                        full: open only on those two outputs
=====  ===============================================  ==========================================================

Routing the changed nets only (A)
---------------------------------

The stage's first form ran ``detailed_route`` again in the same session after DRT-1231 (a pin without an access
point) had stopped it, and the second run started from the stopped one's state::

    [ERROR DRT-1231] Pin u_winner_select/_3521_/RESET_B does not have access point
    [INFO DRT-0199]   Number of violations = 12373.

Now the edit session writes ``7_eco_edit.odb``, and a route session that stops on DRT-1231 takes that net's wires
away, writes ``7_eco_retry.odb`` and ends with status 3; the Makefile starts the next session on it. Nets that kept
their wires are the router's initial routing, which its first three iterations leave alone, so a round reroutes
only the changed nets. Every round met the same stop at ``_3521_/RESET_B`` in its first session; B's second run met
another (``u_island_1/u_handover/_1091_/RESET_B``) in a later iteration, where the router mends markers on old nets
too, and needed three sessions. A's second session routed clean::

    [INFO DRT-0199]   Number of violations = 949.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 9 net violations.

and its antenna rounds left 0 nets. Its fill then failed ``check_placement`` (``Padding check failed (1).
u_register_block/_2203_``): the padding set for the diodes' legalisation still held. The route session now clears
it before fill, as the final stage fills without it.

``scan_mode`` and the diodes (B, C)
-----------------------------------

The worst slew of the routed top was on ``scan_mode``, an input held constant by case analysis in both modes, which
repair leaves alone: 3.7 mm from the west edge to the four partitions, 27 antenna diodes and no buffer::

    ANTENNA_304/DIODE                       1.500    8.498   -6.998 (VIOLATED)
    u_correlator_3/scan_mode                1.500    8.497   -6.997 (VIOLATED)

It now has a chain of five ``buf_8`` repeaters, one for each group of loads along x. B also destroyed the net's
diodes, and ``repair_antennas`` then crashed in its first round::

    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

It names each new diode ``ANTENNA_`` and a number counted up from the diodes that it finds, so with 27 removed a new
name was one already taken and the new cell came back empty. From C on the diodes stay, each on the repeated net of
the group that it stands in.

repair_design on the extracted parasitics cleared most slew misses but left 48 pins, on placement repair's
``buf_2`` and ``buf_4`` driving long nets with antenna diodes, ``a222oi_1`` gates in the register block and SRAM
outputs. The ECO strengthens such a buffer to ``buf_8`` or puts a ``buf_8`` after any other driver (C: 5 and 11).

Round C, signed off
-------------------

The edit session's figures on the final stage's parasitics, and the route session's after its own extraction::

    sync_bank 7_eco: 22 new cells, 158 resized, 0 moved, 3649 decap and fill cells cleared, 295 nets routed again
    sync_bank 7_eco: after ss_100C_1v60 setup 0.025 (tns 0.000) hold 0.468 (tns 0.000) tt_025C_1v80 setup 3.089
        (tns 0.000) hold 0.220 (tns 0.000) ff_n40C_1v95 setup 4.195 (tns 0.000) hold 0.116 (tns 0.000), 9 slew and
        1 capacitance violations, router markers 0, antenna violations 0

``signoff run`` on it (``-D build=build/pnr``, partition report of this commit) passed slack in both modes at every
corner and antenna; its remaining misses::

    fail slew/func/ss_100C_1v60: 15 pins over; worst output117/A 1.531 ns (at most 1.5), ANTENNA_652/DIODE 1.509 ns
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_history_ram_2/u_sram/dout0[6] 47.36 fF (at most 27.56)
    fail slew/func/tt_025C_1v80: 156.82 ps (at most 150), u_register_block/_2982_/CLK; 1 of 2776 pins over

The SRAM output's repeater had been put on the pin, inside the macro's halo, so the room cleared for it held no
legal site and legalisation moved it 190 um down the channel (``eco_repeater_7`` at y = 497.8 um for a pin at
y = 688.8 um). D puts a macro's repeater outside the halo across the nearest edge, and works to 0.15 ns under the
slew limit. The clock pin's register sat 310 um from its leaf buffer (``clknet_leaf_18``), against 70 um for the
rest of that leaf; the split of the 1,767 um ``reg_clk`` net (both halves now 0.11 and 0.18 pF) took its slew from
161 to 157 ps, and E moves it to the nearer leaf 17 (199 um).

Flat timing on C
----------------

``make BUILD_ROOT=build/pnr flat-timing`` on round C: 32 items pass, among them setup and hold of the flat design
in both modes at ss and ff, and the scan budgets of all four placements (the partitions' scan pins now take 20 ns
in shift, and the scan paths' repeaters are ``buf_8``). 16 fail, all on the partitions' result outputs: the 0 ns
hold budget of ``res_*`` misses by up to 0.299 ns at ss (``u_correlator_3/res_tag[1]``) and 0.121 ns at ff, since
the top's capture registers are clocked later than the partition's mean arrival, and ``u_correlator_3/res_tag[14]``
misses its 8 ns setup budget by 0.055 ns.

Round E, signed off
-------------------

Round E ran in five sessions (four DRT-1231 stops, all on ``RESET_B`` of reset flops)::

    sync_bank 7_eco: 44 new cells, 194 resized, 0 moved, 4492 decap and fill cells cleared, 418 nets routed again
    sync_bank 7_eco: after ss_100C_1v60 setup 0.087 (tns 0.000) hold 0.451 (tns 0.000) tt_025C_1v80 setup 3.097
        (tns 0.000) hold 0.220 (tns 0.000) ff_n40C_1v95 setup 4.200 (tns 0.000) hold 0.116 (tns 0.000), 0 slew and
        0 capacitance violations, router markers 0, antenna violations 1

``signoff run signoff/sync_bank.toml -D build=build/pnr -D signoff=build/pnr/signoff -j 8 --record``::

    figures: ... cell_area_um2=2.0402e+05 wire_length_um=2.009e+06 power_mw=136.13 period_ns=13.333
        setup_slack_ns=0.084775 hold_slack_ns=0.1152 timed_endpoints=18050 exceptions=6 excepted_endpoints=14
    SIGNOFF OPEN sync_bank (not signed off): 28 passed; open: antenna, electrical

drc (45 minutes), lvs, slack, clocks, ir, levels and the rest pass. The two open items stand in
``signoff/pending``::

    fail nets: 1 nets break an antenna rule: net5654 on met5 at u_island_3/u_resampler/_733_/D (ratio 11660.67,
        at most 7659.80)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_history_ram_3/u_sram/dout0[6] 28.19 fF (at most 27.56)

The SRAM output read 27.5 fF or less on the flow's own extraction, so the ECO's repair, which worked to the limit,
left it; round F gives the SRAM outputs a 10% margin (65 repeaters in place of 33). The antenna net is a met5 run of
710 um into a flop's D pin, where three rounds of diodes did not bring the side-area ratio under the limit; round F
puts a ``buf_8`` beside such a gate, whose larger gate takes the long wire.

The project's own checks on round E (``BUILD_ROOT=build/pnr``): scan-check, clock-report and xcheck pass;
flat-timing passes setup and hold (WNS +0.087 ns at ss, hold +0.348 ns at ss and +0.067 ns at ff, shift met) and
fails the same 16 budget items as on round C, all on the ``res_*`` outputs. The clock report puts ``reg_clk``'s
registers at 6.407 to 6.799 ns at ss, against 6.902 to 7.236 ns before the ECO.

Round F
-------

``make BLOCK=sync_bank BUILD_ROOT=build/pnr gds`` at commit d940a52 ran round F in two sessions: the one stop
(``_3521_/RESET_B``) now took the wires of all 19 nets on ``sdfrtp_4/RESET_B``, and the second session routed to the
end. Its three antenna rounds left one net, and the buffer beside its gate cleared it::

    sync_bank 7_eco: 76 new cells, 194 resized, 0 moved, 5113 decap and fill cells cleared, 482 nets routed again
    sync_bank 7_eco: antenna left at place5524/A; buffer eco_antenna_buffer_0 takes net net5525
    sync_bank 7_eco: after ss_100C_1v60 setup 0.073 (tns 0.000) hold 0.453 (tns 0.000) tt_025C_1v80 setup 3.093
        (tns 0.000) hold 0.220 (tns 0.000) ff_n40C_1v95 setup 4.198 (tns 0.000) hold 0.116 (tns 0.000), 0 slew and
        2 capacitance violations, router markers 0, antenna violations 0

The two capacitance pins are SRAM outputs that the margin had not flagged before routing::

    u_history_ram_2/u_sram/dout1[21]        0.0276    0.0313   -0.0037 (VIOLATED)
    u_history_ram_3/u_sram/dout0[19]        0.0276    0.0303   -0.0028 (VIOLATED)

``signoff run signoff/sync_bank.toml -D build=build/pnr -D signoff=build/pnr/signoff -j 10 --record`` on round F::

    figures: bench_replay_cycles=8540 bench_lock_latency_cycles=15 synth_cells=14424 die_area_um2=7.3545e+06 core_area_um2=7.2101e+06 cell_area_um2=2.0445e+05 wire_length_um=2.0092e+06 power_mw=136.13 period_ns=13.333 setup_slack_ns=0.070955 hold_slack_ns=0.11525 timed_endpoints=18050 exceptions=6 excepted_endpoints=14 max_delays_ns=5
    SIGNOFF OPEN sync_bank: 29 passed; open: electrical

Antenna, slack, clocks, DRC, LVS and the rest pass; the two SRAM outputs read 31.27 and 30.34 fF at ss (30.07 and
30.06 fF at tt) and stand as the one row of ``signoff/pending``. runs/signoff.csv now holds round F's figures.

Round G, signed off
-------------------

Round F's two SRAM outputs had been under 90% of the limit on the final database's parasitics, or got a
repeater that legalisation could not keep beside the pin: ``u_history_ram_3/u_sram/dout0[19]`` read 22.7 fF there,
with its one load (``wire6393``) 128 um away, and was routed again in the round at 30.3 fF;
``eco_repeater_54`` on ``u_history_ram_2/u_sram/dout1[21]`` landed 94 um from its pin, since the rows above that
SRAM's top edge are packed with the SRAM clock chains' ``clkbuf_8`` cells and their gaps (2.3 to 4.1 um after the
decaps came out) hold no ``buf_8``. On the final database 155 of the 256 SRAM outputs have a load over 30 um from
the pin. Round G (commit fcb98ec) gives every SRAM output whose farthest load stands over 40 um away, or whose load
passes half the limit, a ``buf_4`` beside the pin outside the halo, and reports where legalisation left each::

    sync_bank 7_eco: 138 SRAM outputs get a repeater at the pin (loads up to 170 um away, up to 31.1 fF)
    sync_bank 7_eco: SRAM repeaters legalised, up to 27.2 um from their pins, 0 over the reach
    sync_bank 7_eco: 175 new cells, 194 resized, 0 moved, 6288 decap and fill cells cleared, 680 nets routed again
    sync_bank 7_eco: after ss_100C_1v60 setup 0.083 (tns 0.000) hold 0.455 (tns 0.000) tt_025C_1v80 setup 3.092
        (tns 0.000) hold 0.217 (tns 0.000) ff_n40C_1v95 setup 4.198 (tns 0.000) hold 0.114 (tns 0.000), 0 slew and
        0 capacitance violations, router markers 0, antenna violations 0

The SRAM read paths had 1.73 ns of setup to spare at ss (round F, ``u_history_ram_1/u_sram/dout1[24]`` to
``_63_/D``), so the repeaters cost no closure. ``make BLOCK=sync_bank BUILD_ROOT=build/pnr gds`` ran it in two route
sessions (one DRT-1231 stop on ``_3521_/RESET_B``), 5 minutes of edit and about 60 of routing.

``signoff run signoff/sync_bank.toml -D build=build/pnr -D signoff=build/pnr/signoff -j 8 --record``, with
``signoff/pending`` empty::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          11 of 11 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 2847 s
    figures: ... cell_area_um2=2.0487e+05 wire_length_um=2.012e+06 power_mw=136.14 period_ns=13.333
        setup_slack_ns=0.079748 hold_slack_ns=0.11317 timed_endpoints=18050 exceptions=6 excepted_endpoints=14
    SIGNOFF PASS sync_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst capacitance at ss is now ``u_island_0/u_resampler/_563_/Y`` at 22.81 fF of 24.73, the worst slew an
antenna diode's pin at 1.441 ns of 1.5; setup +0.080 ns (``s_axi_araddr[7]`` to ``u_axi_slave/_554_/D``), hold
+0.113 ns at ff; IR drop 0.994% (VDD) and 0.982% (VSS) of 2%. The drc group notes that density was not checked.

The project's own checks on round G (``BUILD_ROOT=build/pnr``, ``TOP_STAGE`` and ``SCAN_SOURCE`` at ``7_eco``):
scan-check on both levels, xcheck, clock-report and ir-sum pass. flat-timing passes setup and hold of the flat
design in both modes (WNS +0.083 ns at ss; hold +0.348 ns at ss, +0.067 ns at ff) and the input budgets at all
four placements, and fails the 16 output items: the ``res_*`` outputs' 0 ns hold budget misses by up to 0.304 ns
at ss and 0.123 ns at ff (``u_correlator_3/res_tag[1]`` at both), on 61 pins at ss and 74 at ff.
``u_correlator_3/res_tag[14]`` now meets its 8 ns setup budget by 0.008 ns.

Trial H, not landed
-------------------

A trial on round G's flat-timing misses at the ``res_*`` outputs: round G's ECO plus one step, a ``dlygate4sd3_1``
(0.97 ns at ss, 0.35 ns at ff in the kit's tables) before the D pin of each top register that captures a partition
result through buffers alone, run with ``make BLOCK=sync_bank gds`` in a scratch build folder. The step's code is
not in the repository, and no commit builds this layout::

    sync_bank 7_eco: 120 registers that capture a partition result directly get a delay cell
    sync_bank 7_eco: 295 new cells, 194 resized, 0 moved, 6818 decap and fill cells cleared, 917 nets routed again
    sync_bank 7_eco: after ss_100C_1v60 setup -0.017 (tns -0.017) hold 0.455 (tns 0.000) ... ff_n40C_1v95 setup
        4.178 (tns 0.000) hold 0.114 (tns 0.000), 3 slew and 0 capacitance violations, router markers 0, antenna
        violations 0

The new nets into the delay cells' small gates took four antenna rounds (52, 11, 5 and 4 nets) and two antenna
buffers, and the route session ran about three hours. ``make flat-timing`` on it: the output hold budget misses
fell from 61 pins at ss and 74 at ff to one, ``u_correlator_0/res_valid`` at ff (-0.029 ns, a branch through
logic), but flat setup missed by 0.017 ns at ss and ``u_correlator_3/res_tag[14]`` its setup budget by 0.095 ns.
It was not signed off. A next try would put the delay cell only on branches whose budget margin is short, and
leave the nets behind ``res_tag[14]`` as they are.
