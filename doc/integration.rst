Integration notes
=================

The bank is delivered as one hard block, ``sync_bank``, for the strip between the demodulator (south) and the packet
handler (north). It holds four placements of the hardened partition ``correlator`` and four
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, and uses met1 to met5. This page gives chip integration what it needs to
place, power, clock, reset and test the block and to time its neighbours against it. The ports and registers are
defined in the interface page.

Hand-off views
--------------

``make handoff RUN_NAME=...`` builds the views of both levels and copies them, with a manifest, into ``build/handoff``
(``BUILD_ROOT/handoff``). A stage whose inputs changed since it last ran is run again first, so every file comes from
the checkout named in the manifest. When every stage is current it takes one to two minutes, most of it in the
four sessions that write the top's abstract views. None of these files is committed.

=======================  ==============================================================================
File                     Contents
=======================  ==============================================================================
``LEVEL.gds``            Layout of the level's last stage, ``6_final`` for the partition and ``7_eco`` for
                         the top, whose GDS holds the partition's and the SRAMs' layouts
``LEVEL.lef``            Abstract with the outline, the pins and an obstruction over the whole die on every
                         layer up to the level's top routing layer
``LEVEL_CORNER.lib``     Timing model of the functional mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                         written from the routed database with its extracted parasitics
``LEVEL.v``              The stage's netlist, without supply pins
``LEVEL.pg.v``           The same netlist with supply pins, for LVS
``LEVEL_CORNER.spef``    The flow's extraction at each corner, with the kit's calibre rules
``LEVEL_MODE.sdc``       Constraints of the functional and the shift mode
``manifest.txt``         Size, sha256, stage and source of every file, the commit and whether the tree was
                         clean, the run that built the levels (``RUN_NAME``), and the tool versions
=======================  ==============================================================================

Each level's files are in a folder of its own, ``build/handoff/correlator`` and ``build/handoff/sync_bank``. The
SRAM's own views are the kit's and are not copied.

The SDC files source ``/opt/signoff/sdc.tcl``, which is installed with the sign-off command and defines
``at_mean_arrival``. That procedure picks the register nearest the mean clock arrival as the reference of every port
budget, so it needs the block's netlist and parasitics read first and ``::clock_tree_built`` set to 1. Without a
propagated clock the budgets fall back to the clock edge at the pin. The Liberty views list ``VDD`` and ``VSS`` as
inputs without arcs, as OpenROAD writes them, and leave out the shift mode.

The manifest's checks compare the ports of the netlists, the LEF and the three Liberty views of each level, and
``scripts/handoff.sh`` refuses an abstract view that was written from another stage than the one handed off.

Outline and pins
----------------

The die is 5,386.14 x 1,365.44 um with its south edge against the demodulator. Signal pins are on met2 on the south
and north edges and on met3 on the west edge, at a pitch of four tracks. The east edge carries supply pins only.

==================================================================  ==========  =====  ================================
Pins                                                                Edge        Layer  Span of the pin centres
==================================================================  ==========  =====  ================================
``lock_*``, then ``smp_*``                                          South       met2   x = 54.05 to 127.65 um
``rwd_*``                                                           North       met2   x = 4,416.69 to 4,525.25 um
``scan_en``, ``scan_in``, ``scan_out``, ``scan_mode``               West        met3   y = 273.02 to 373.66 um
``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``            West        met3   y = 751.06 to 759.22 um
``irq``, ``s_axi_*``                                                West        met3   y = 819.06 to 1,085.62 um
``VDD``, ``VSS``                                                    West, east  met5   Both ends of every met5 strap
==================================================================  ==========  =====  ================================

The spans above and the full table below are those of the top's database of run clean-signoff-28 (b), release 1.6,
and the same as release 1.5's. The table is
generated, and ``make integration-tables`` writes it again, with the supply table of the next section, from the top's
database and its sign-off reports.

.. include:: sync_bank_pins.rst

Keep-outs and layers
--------------------

The LEF obstructs li1 and met1 to met5 over the whole die, so the chip routes nothing across the block and reaches
it only at its pins. Inside, met5 over the partition row carries only the top's power straps, because the strip's IR
drop depends on them. The core is inset 10.12 um from the west and east edges and 10.88 um from the south and north
edges, and that margin holds no cells.

The LEF gives every input pin a gate area of 0.06 um2, under half the kit's smallest gate (0.126 um2), and no output
a diffusion area. The view holds none of the block's own wire from a pin to the cell behind it, and in process order
an output's driver joins its pin only through that wire, so a chip wire below that layer has no driver to protect it.
The chip's antenna check with the LEF is therefore pessimistic on every pin: an input's wire must be short or carry
diodes, and a chip gate that an output drives is protected as on an undriven net. The pin table's last column names
the cell behind each pin, for a check with the cell's own figures.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and ``vssd1`` and the partitions' met4
straps are joined to it inside. Each net has twelve met5 straps running the length of the strip, seven 10 um wide
over the partition row and five 3.2 um wide over the bus band and the SRAM block, and a pin shape at both ends of
each. The chip's ring must connect to all 24 shapes of each net, west and east.

The table gives the current into each shape at the sign-off workload (``test=workload``, mode func, tt_025C_1v80),
from the static IR analysis of run clean-signoff-28 (b). It holds every shape at the ideal supply. The straps over the
partitions carry about three quarters of the current (60.6 of 78.8 mA on ``VDD``).

.. include:: sync_bank_feeds.rst

The specification allows 3% static drop per rail inside the block, shared as 1% in the partition and 2% at the top,
and measured below the feed shapes. That is 54 mV per rail at 1.8 V. ``make ir-sum`` in run clean-signoff-28 (b)
adds the levels to 1.047% for ``VDD`` (0.020% + 1.027%) and 1.032% for ``VSS`` (0.017% + 1.014%). The drop in the
chip's ring and in its connections to the feed shapes comes on top, so the chip's own IR budget must leave the block
its full 3% below the shapes. The analysis assumes that all 24 shapes of a net sit at one voltage. No analysis
covers a ring that feeds one end only or feeds the ends unequally.

Clocks
------

``core_clk`` runs at 13.333 ns and ``reg_clk`` at 26.666 ns. Their pins are 5.44 um apart on the west edge. Each
enters a ``clkbuf_16`` at the pin.

The table gives the insertion delay from each pin to its register clock pins, late arrival with the 5% OCV derate,
from the flat clock report of both levels (``make clock-report`` in run clean-signoff-28 (b), the partitions' registers
and the spare flops included).

========================  ======================  =============================  =============================
Pin                       Clock pins              ss_100C_1v60                   ff_n40C_1v95
========================  ======================  =============================  =============================
``core_clk``              29,325 registers        6.410 to 7.084 ns, mean 6.756  2.375 to 2.646 ns, mean 2.513
``core_clk``              8 SRAM clock pins       6.410 to 6.826 ns              2.383 to 2.532 ns
``reg_clk``               317 registers           6.823 to 7.456 ns, mean 7.135  2.470 to 2.719 ns, mean 2.608
========================  ======================  =============================  =============================

The port budgets count from the register nearest the mean arrival, taken midway between early and late arrival. In
the sign-off of release 1.2 (run clean-signoff-8; not read again for release 1.3), the clock of that register arrives
6.375 ns (ss) and 2.379 ns (ff) after the edge at the ``core_clk`` pin, and for ``reg_clk`` 6.435 ns and 2.311 ns
after the edge at its pin. The budgets below hold when the neighbours' port registers are clocked at the same time as
those reference registers. The chip's clock tree must therefore treat the ``core_clk`` pin as a sink with about 6.4
ns of insertion delay at ss and 2.4 ns at ff, and the ``reg_clk`` pin as one with about 6.4 ns and 2.3 ns.

The Liberty views carry this in their arcs. In the top's ss view of the hand-off of release 1.4 (run
clean-signoff-24), for example, ``smp_valid`` must be held 4.11 ns (rising) and 4.42 ns (falling) after the edge at
the ``core_clk`` pin, and ``lock_valid`` changes 9.12 to 9.42 ns after it at the lightest load of the table (0.5 fF).
In release 1.3 the ``reg_clk`` registers arrived about 0.5 ns later at ss than in release 1.2 (mean 7.334 against 6.830
ns; 7.175 ns in release 1.4, 7.065 ns in clean-signoff-27 and 7.135 ns in clean-signoff-28 (b), whose ``reg_clk``
registers hang on a tap of their own behind the entry buffer). Part of it was read from the databases: at the top's final stage, before the ECO, the top's
own report gives a mean 0.19 ns later than release 1.2's (7.020 against 6.830 ns), with four spare flops on ``reg_clk``
in two groups at the west end and 1,745 um along the strip, and the ECO of release 1.3 splits the tree's root net (1,321
um) in its second round, which release 1.2's did not. The share of each was not measured for release 1.4. Sign-off of
clean-signoff-28 (b) passes hold on every path, crossings included, with +0.063 ns at worst (+0.074 ns in
clean-signoff-27).

``reg_clk`` must be ``core_clk`` divided by two at the clock controller, with each rising edge at its pin coinciding
with every other rising edge of ``core_clk`` at its pin. The bank times the crossings between the two as single-cycle
13.333 ns paths, without synchronizers, and sign-off timed them with the two pins' edges aligned. Skew between the
pins adds to those paths inside the block, where the chip's timing of the Liberty views cannot see it.

``make clock-skew`` measures how far the two pins may move apart. It times both levels flat on the extracted
parasitics, takes the worst setup and hold slack of the register-to-register paths each way between the clocks, in
both modes at ss, tt and ff, and reports how late and how early a ``reg_clk`` edge may come against its ``core_clk``
edge, beyond the constraints' uncertainty. A late ``reg_clk`` edge uses up the hold margin into ``reg_clk`` registers
and the setup margin out of them, and an early one the other two. On the top of run clean-signoff-28 (b) (release 1.6):

==========  ====================  ====================  ======================================================
Corner      ``reg_clk`` late by   ``reg_clk`` early by  Binding paths (functional mode)
==========  ====================  ====================  ======================================================
ss          0.383 ns              0.865 ns              hold ``u_core_events`` into ``u_register_block``; hold
                                                        from the lockup latch ``scan_lockup_1`` into a spare
                                                        flop's scan input
tt          0.127 ns              0.404 ns              hold ``u_core_events`` into ``u_register_block``; hold
                                                        ``u_register_block`` into ``u_island_1``
ff          0.062 ns              0.196 ns              the same two paths as at tt
==========  ====================  ====================  ======================================================

The block therefore needs each ``reg_clk`` edge at its pin less than 0.062 ns after the matching ``core_clk`` edge and
less than 0.196 ns before it, against 0.115 and 0.147 ns in release 1.5 (run clean-signoff-27) and 0.214 and 0.301 ns
in release 1.4 (run clean-signoff-24). The lag equals the top's worst hold slack at ff, on that crossing's path (+0.062 ns in flat timing,
+0.063 ns in sign-off). Setup leaves 1.296 ns at ss on the path from the core reset
synchronizer into the register block's AXI slave, the nearest a crossing's setup comes, so a ``reg_clk`` edge that
leads by 0.865 ns meets hold first. Shift mode allows the same lag and lead at tt and ff, and at ss the same lag
and 0.905 ns of lead. On the unsigned run clean-signoff-23 the same measure gave
0.023 ns and 0.208 ns, set by the same ``u_core_events`` crossing.

In scan shift both clocks run at 50 ns and in phase, because the top's chain 16 changes between ``reg_clk`` and
``core_clk`` flops three times, each time through a lockup latch (scan chain table below).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each asserts its domain at once and is released
through a two-flop synchronizer, so the domain leaves reset at the second rising edge of its own clock after the
pin rises. The pins need no timing relation to the clocks outside the block, and the block bounds each pin's wire to
its synchronizer at 5.0 ns.

At power-up both resets are asserted, and they may be released in either order. While a domain is in
reset its ports accept nothing. ``rwd_req_ready``, ``rwd_valid`` and the lock outputs are 0 and samples are dropped
during the core reset, and every AXI ready and valid output and ``irq`` are 0 during the register reset.

Either reset may also be applied alone, at any time. A core reset alone returns the core to its reset state. Sample
addresses restart at 0, ``FILL`` is 0, replay and rewind stop (a rewind stream ends with no last beat), the lock
outputs are 0 and the search is disarmed, while the registers keep their values. When it ends with ``SEARCH_EN``
still set, the search starts and arms as if just enabled, and with ``CAPTURE_EN`` still set capture restarts with
``FILL`` at 0. ``STATUS.CORE_RESET`` reads 1 meanwhile. A register reset alone returns every register to its reset
value, so capture and search stop and the sticky status bits and ``irq`` clear, while the core keeps its history,
``FILL``, addresses and lock fields. Neither reset issues a command.

With ``scan_mode`` at 1 both synchronizers are bypassed and the pins reset the logic directly, for the tester.

Timing of the neighbours
------------------------

Each budget is the share of the clock period that the outside path may take, from the reference register's clock
edge to the pin for an input and from the pin to the capturing register (its setup included) for an output. The
bank takes the rest less 0.4 ns of uncertainty. Every hold budget is 0 ns, so an input may change at the reference
edge and an output holds its value until just after it. The bank was signed off with each input driven by a
``sky130_fd_sc_hd__buf_2`` and each output loaded with 10 fF. A different drive or load is timed with the Liberty
views.

========================================  ===========  =============  ==================================================
Ports                                     Clock        Outside share  Neighbour
========================================  ===========  =============  ==================================================
``smp_valid``, ``smp_data``               core_clk     5.3 ns         Demodulator, abutting
``lock_*``                                core_clk     6.0 ns         Demodulator, abutting
Rewind port inputs and outputs            core_clk     6.7 ns         Packet handler, with its flops across that block
Register port and ``irq``                 reg_clk      14.5 ns        Fabric bridge, distant
``scan_en``, ``scan_in``, ``scan_out``    both         2.7 ns         Tester, with 10 ns of the 50 ns period in shift
``core_rst_n``, ``reg_rst_n``             none         none           Reset controller
``scan_mode``                             none         static         Held at 0 in operation and at 1 in test
========================================  ===========  =============  ==================================================

The demodulator uses the lock output to correct its next sample, and the bank gives a lock at most 18 core cycles after
the completing sample is on ``smp_data`` (14, 15 for the second of two points from one input, up to 16 when points wait
in an island's queue). The bound holds outside a replay and an island's catch-up after it. A sync word completed by a
sample accepted during a replay is found only when the replay sends that sample, up to the replay's length later, and
one completed by a sample that waits in an island's hand-over buffer after the replay comes later by that wait. The
bench measured 15 in the sign-off of run clean-signoff-28 (b).

Scan
----

The block has 18 chains, each with its own ``scan_in`` and ``scan_out`` bit on the west edge. The table below is
generated by ``make scan-table RUN_NAME=...``, which runs the scan check (``scripts/scan_check.py``) on the top's and
the partition's final netlists and takes the clock of each of the top's flops from its sign-off timing.

.. include:: sync_bank_scan.rst

For shift, ``scan_en`` and ``scan_mode`` are 1, both resets are held at 1 (or every chain would clear), and both clocks
run at 20 MHz. The scan pins take 10 ns of the 50 ns period on the tester's side, and 1,672 shifts fill the longest
chain of run clean-signoff-28 (b), spare flops included. In operation ``scan_en`` and ``scan_mode`` are 0. The clock gates
are ``sdlclkp_4`` with ``scan_en`` as the test enable. Only the functional and shift modes are constrained, so capture
cycles have not been timed.

Spare cells
-----------

Both levels hold groups of spare cells for a metal-only ECO, placed by the plan in the specification's floorplan
section. Every group has the same 14 cells, named ``spareNN_CELL_K``: two ``inv_2``, two ``nand2_2``, two
``nor2_2``, an ``a21oi_2``, an ``o21ai_2``, a ``mux2_2``, an ``xor2_2``, a ``buf_8``, two ``sdfrtp_1`` and the tie
cell ``spareNN_tie``. The gates' inputs and the flops' ``D`` are on the net ``spareNN_lo`` and the flops'
``RESET_B`` on ``spareNN_hi``. The gates, the tie cells and both nets are ``dont_touch``, so take that off the cells
and nets that a fix uses. The flops are clocked from a leaf of the tree and sit on a scan chain with ``SCE`` on the
scan enable, so a fix that uses one moves only its ``D`` (and ``RESET_B`` if it needs a reset) and takes a load on
``Q``, whose net is ``spareNN_sdfrtp_1_K_q``. The partition's groups exist in all four placements. In sign-off's
``[frozen]`` table, name the spares that the fix uses under ``except`` with the reason.

The tables below are generated by ``make spare-table RUN_NAME=...`` from each level's last database. For each group
they give the centre of its cells, how far its cells lie from that centre, the unit whose cells lie nearest and the
clock net of its flops. For each unit they give the groups within its control reach and the farthest of its cells
from any group.

Partition:

.. include:: spares_correlator.rst

Top:

.. include:: spares_sync_bank.rst

What rests on estimates
-----------------------

The SRAM has only a typical timing view (tt, 1.8 V, 25 C), which serves every corner with a 10% derate either way on
its delays, set in both SDC files. Every top-level timing figure that includes an SRAM path is an estimate, and so
are the top's Liberty views at every corner.

The specification asks for 4 mW per SRAM in power analysis, since the macro has no real power model. The project sets no
figure for it, and sign-off takes what the macro's Liberty gives, a fixed 13.8 pJ per clock edge on each port whatever
the access, plus 17.7 uW of leakage. At 75 MHz on both ports that is 4.16 mW per SRAM in the sign-off of run
clean-signoff-28 (b), 16.6 mW of the block's 141.8 mW, and the IR drop and the feed currents above rest on it. Each
partition counts with the 24.9 mW of its own sign-off in that run rather than the top's activity, and glitch power is
left out.

Checks run and not run
----------------------

On the databases of run clean-signoff-28 (b) (``make signoff`` from an empty build at commit 2ef16bf, then both
levels built again from their floorplans with the flow of commit 1fa2861), ``signoff run --release`` passes on both
levels at commit 62de8d2, the partition with 29 checks and the top with 31, with nothing open. That commit differs from
1fa2861 in no file that the flow or sign-off reads but ``signoff/pending`` and ``runs/signoff.csv``. The run's own
sign-off of the top, DRC included, passed every check but ``record``, whose figures were release 1.5's;
``runs/signoff.csv`` was recorded from the same build before the release run. That is release 1.6 (tag ``v1.6``).
Release 1.5 (run clean-signoff-27, tag ``v1.5`` at 89119a1) passed with 28 and 30 checks, release 1.4 (run
clean-signoff-24, tag ``v1.4`` at b335a26) with 28 and 30, release 1.3 (run clean-signoff-13, tag ``v1.3`` at
1466c84) with 29 and 31, release 1.2 (run clean-signoff-8) with 29 and 31, release 1.1 (run clean-signoff-7) with 28
and 30, and release 1.0 (run clean-signoff-2) with 29 and 31. The figures on this page name the release or run where
they were measured, and the pin, supply feed, scan chain and spare group tables are generated from the build of run
clean-signoff-28 (b). Sign-off covers the bench on RTL and netlists, equivalence, crossings, setup and hold in both
modes at ss, tt and ff with extracted parasitics and 5% OCV, port budgets, electrical limits, routing, antennas, the
power grid, static IR drop, DRC and LVS. The top's DRC and LVS take the partition, checked in its own run, and the
SRAMs as black boxes. Its DRC does not check density, and its antenna check reads the partition's and the SRAMs' LEF
views, whose input gate areas (0.06 um2) are a margin, not a measurement of the macros' own wires. Of the project's
own checks in run clean-signoff-28 (b), ``scan-check``, ``xcheck``, ``spare-check``, ``flat-timing`` (48 of 48 items,
hold +0.062 ns at ff), ``clock-report``, ``clock-skew`` and ``ir-sum`` pass. Every partition port budget is met at
all four placements; the thinnest is ``u_correlator_3``'s ``res_tag[6]``, +0.094 ns of setup at ss.

``make handoff RUN_NAME=clean-signoff-28`` ran at the release commit 62de8d2 on the run's build, in a clean checkout, as
its manifest notes with the commit and the run (release 1.5's ran at 89119a1 on clean-signoff-27's build). It wrote the
views of both levels (GDS, LEF, Liberty at the three corners each in a session of its own, netlists with and without
supply pins, SPEF at three corners, SDC of both modes), checked that each abstract view came from the stage handed off,
and that the netlists, LEF and Liberty views of each level carry the same ports (128 signal ports in the partition, 242
at the top). The partition's views are those that the run wrote and the top's flow read.

Not done: a check of the top's LEF and Liberty views against the layout or against flat timing, LVS of the supply
netlist (sign-off compared its own export of the same database), a comparison of the hand-off SPEF with sign-off's
own extraction, timing of capture cycles, current density, and analysis of the block with the chip's ring. The
crossings between ``core_clk`` and ``reg_clk`` are timed with skew between the pins only by ``make clock-skew``
(above), not by sign-off.