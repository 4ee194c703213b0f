Integration notes
=================

The bank is delivered as a hard block ``sync_bank`` for the strip between the demodulator (south) and the packet
handler (north). Inside it, the partition ``correlator`` is hardened once and placed four times. This page lists what
the chip level must provide and what it receives. The ports and registers are defined in the interface page.

Placement and pins
------------------

The block is a 4:1 strip of about 5.07 x 1.29 mm (the figure moves with the netlist, see the specification's
floorplan section). It is placed with its south edge against the demodulator and its north edge against the packet
handler.

==========================  ===============================  ==============================================
Pins                        Edge                             Neighbour
==========================  ===============================  ==============================================
``smp_*``, ``lock_*``       South, west fifth                Demodulator, abutting
``rwd_*``                   North, east fifth                Packet handler
``s_axi_*``, ``irq``        West                             Fabric bridge
clocks, resets, ``scan_*``  West                             Clock controller, reset controller, test
==========================  ===============================  ==============================================

Signal pins are on met2 (south and north edges) and met3 (west edge). The block routes met1 to met5. Over the
partitions met5 carries only the block's power straps, so the chip must not route over the partition row on met5.

Clocks and resets
-----------------

``reg_clk`` must come from the same divider that produces ``core_clk``'s half-rate phase, with its rising edges
aligned to every other rising edge of ``core_clk``. The block times the two as one synchronous pair, so any skew
between them at the pins eats into the 13.333 ns crossings. Both resets are asynchronous and may be applied alone.

Port timing
-----------

The port budgets are those of the specification's limits, counted from the mean clock arrival at the block's
registers.

==================  ================  =========================  ==========================================
Ports               Clock             Outside delay              Reason
==================  ================  =========================  ==========================================
``smp_*``           ``core_clk``      5.3 ns input               The demodulator abuts
``lock_*``          ``core_clk``      6.0 ns output              The demodulator abuts
``rwd_*``           ``core_clk``      6.7 ns input and output    Capture flops across the packet handler
``s_axi_*``         ``reg_clk``       14.5 ns input and output   Distant fabric bridge
``irq``             ``reg_clk``       14.5 ns output             As the register port
``scan_*``          both              10 ns in shift mode        Tester
==================  ================  =========================  ==========================================

Inputs are driven by a ``sky130_fd_sc_hd__buf_2`` and outputs load 10 fF in the block's own timing.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, with the SRAMs' ``vccd1`` and ``vssd1`` joined to it. The
chip's ring must feed the met5 straps at both ends of the strip, west and east. The IR budget is 3% per rail, shared
as 1% inside the partition and 2% at the top. The SRAMs are counted at 4 mW each, an estimate, because the macro has
no power model.

Hand-off views
--------------

``make`` builds, for each level, the GDS, LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist,
the SPEF at each corner and the SDC of each mode. The partition's views are what the top is built on. The SRAM has
only a typical timing view, which carries a 10% derate in the block's timing.
