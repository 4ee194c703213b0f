Niverville-SYNC correlator bank: specification
==============================================

The bank is the packet-detect front end of a sub-GHz receiver for meters and industrial sensors, one per chip, in
sky130hd at 75 MHz. It takes 8-bit soft frequency samples from the demodulator, keeps the last 8,192 of them in four
SRAMs, and searches 4 symbol-rate and deviation hypotheses, each with ``NUM_BINS`` frequency-offset bins, for a
programmable sync word at every sample. The best hypothesis over threshold leaves on the lock output, which the
demodulator uses to correct its next sample. This page is the plan of the implementation. What is visible at the ports
and registers is defined in the interface page, and this page does not repeat it.

The bank is a top level ``sync_bank`` around four instances of one hardened partition ``correlator``
(``u_correlator_0`` to ``u_correlator_3``, west to east) and four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

Clocks, modes and resets
------------------------

====================  ==========  ====================================================================
Clock                 Period      Use
====================  ==========  ====================================================================
core_clk              13.333 ns   Everything but the register block, and the partition's only clock
reg_clk               26.666 ns   Register block and ``irq``; rising edges on every other core edge
both, in shift mode   50 ns       Scan shift with ``scan_en`` = 1 and ``scan_mode`` = 1
====================  ==========  ====================================================================

Because ``reg_clk`` is derived from ``core_clk`` with a fixed phase, the two are timed as one synchronous pair and
every crossing between them is an ordinary single-cycle path of 13.333 ns. No synchronizer sits on these crossings.
The rules that make that safe are about pulse width, not metastability:

- A ``reg_clk`` value lasts two core cycles, so the core samples register outputs as levels.
- An event from the register block to the core (``ARM``, ``REPLAY``, ``REWIND_ABORT``) is a toggle. The core keeps a
  copy of each toggle and sees an event when the two differ.
- An event from the core to the register block (lock, replay done, overrun, overflow, rewind error) is a toggle too,
  because a one-cycle core pulse is missed by every other ``reg_clk`` edge. The register block keeps the copy and sets
  the sticky bit.
- Every toggle receiver loads its copy from the sender in every cycle, so a reset never creates an event. The
  register domain passes its reset state to the core as a level. While it is in reset, the command receivers issue
  nothing and the event toggles are cleared on ``core_clk``, so the copies hold the cleared values by the edge at
  which the register domain leaves reset.
- The event toggles have no core reset, because an asynchronous clear would reach the sticky bits by an untimed path
  and could set one between two ``reg_clk`` edges. A core reset therefore leaves them alone, and an event that
  flipped one just before the reset is still recorded. The core passes its reset state to the register block only for
  ``STATUS.CORE_RESET`` and to drop ``COMMAND`` writes.
- Register flops that feed the core are reset synchronously to ``reg_clk`` from the synchronized ``reg_rst_n``, so a
  register reset never changes a timed path between clock edges.

Each asynchronous reset pin enters a two-flop reset synchronizer (asserted at once, released at the second rising
edge). With ``scan_mode`` = 1 the synchronizer is bypassed by the pin so that the tester controls the reset. The
partition's ``rst_n`` is synchronous: the top drives it from one register per partition, placed in the partition's
resampler island, so all four partitions leave reset in the same cycle.

Data flow
---------

Samples enter at the south-west. The input station registers them, stamps each with its 13-bit history address and
drives the live bus east along the bus band to the four resampler islands and to the history controller at the east
end. The history controller packs four samples per 32-bit word, writes the words through port 0 of the SRAMs and, on a
replay, reads them back on port 0 and sends them west on the replay bus. Each island selects live or replay samples,
resamples them to its hypothesis and feeds its partition. Each partition correlates all its bins and sends its local
best up to the band and west on its result bus to the winner select, which drives the lock output. The rewind engine
reads port 1 of the SRAMs for the packet handler.

Units
-----

Input station
~~~~~~~~~~~~~

It registers ``smp_valid`` and ``smp_data`` at the pins, drops samples during the core reset, and keeps the 13-bit
write address counter. The live bus carries {valid, sof, data[7:0], addr[12:0]}, 23 wires. ``sof`` marks the first
sample after the core reset.

History controller and history RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM is wrapped by ``history_ram``, which holds the macro and its port-0 and port-1 capture registers. Sample
address a lies in word a[12:2], byte a[1:0]. Word bits [10:9] select the SRAM and bits [8:0] the row.

The controller captures the live bus and, while capture is enabled, packs each sample into byte a[1:0] of the pack
register. When byte 3 is filled, the word moves to a one-word write buffer and the pack register starts the next word.
The write buffer is written through port 0 in the next cycle that port 0 is free. ``FILL`` counts the captured
samples. Pointers carry a lap bit above the address (14 bits for samples, 12 for words), which tells the writer's
word from the oldest word in the same slot.

Port 0 serves the writer and the replay. The writer goes first, except when the replay's next read is the slot that
the write buffer is about to overwrite and that slot still holds samples the replay needs. The read then goes first
and the write waits one cycle, which the pack register allows because the next word needs at least four more samples.
This is the full-history case: a replay that starts at ``FILL`` = 8,192 begins in the writer's own slot.

The SRAMs return read data after the falling edge, so a read started at a rising edge is captured in the wrapper's
register at the next rising edge and used in the cycle after. That half cycle is the memory's access time and is
budgeted in the constraints as an ordinary path.

Replay. The controller keeps the replay pointer rp (14 bits). At start, rp = wr - N with N = min(``FILL``, 8,192).
It reads the word at rp into a four-sample buffer and sends samples from it, one at a time, paced by a credit counter
that adds the smallest of the four steps every cycle and sends when the credit reaches 32,768. A sample whose word is
still in the pack register or the write buffer is read from there. The first sample carries ``sof``. The sample after
which rp equals the writer's pointer carries ``last``, and the replay ends. If a word write would overwrite the word
that rp points into before it has been read, the replay stops and sends ``last`` with no sample, which tells the
islands to restart on live samples, and the overrun event is raised.

The replay bus carries {valid, sof, last, data[7:0], addr[12:0]}, 24 wires.

Rewind engine
~~~~~~~~~~~~~

It accepts a request, checks its first word against the held range of the interface page, and then reads one word per
free cycle on port 1 of the selected SRAM while its output queue has room. The queue holds five words, one more than the
three reads in flight and the port need for a word in every cycle, so that room does not count this cycle's pop and
``rwd_ready``, which arrives late in the cycle, stays off the issue decision. Port-1 read data is captured in the
wrapper in the north or south channel and returns to the engine up the SRAM block's east side. Its word pointer has a
lap bit like the writer's. A word is read only once the committed word (``wr_word_ptr``, held while a finished word
waits in the write buffer) has moved past it. The writer's own position and ``FILL`` are copied every cycle from the
controller's next pointer and fill, and ``wr_word_done`` adds the sample in the controller's capture register, so the
first-word check and the lap test count every sample accepted before the current cycle. A word counts as overwritten as
soon as the writer enters its next lap, so a read never returns replaced samples. The writer's word passes the check
only when k is at most ``FILL``, because a word that began before capture was enabled is never held. The distance to the
committed word and two lap flags (the writer in the word's next lap, or in the word just before it) are registers of
their own. They are formed a cycle ahead for each way the word pointer can move, so that the stream checks start from
registers and only selects follow ``wr_word_done`` and the issue decision.

Resampler island
~~~~~~~~~~~~~~~~

There is one island above each partition. It contains the partition's reset register, the capture registers of the
live and replay buses, a hand-over buffer, the resampler and a two-entry output queue.

Modes. The island is idle while the search is off. Enabling the search puts it in live mode, and the next live sample
restarts its stream. The first replay sample (``sof`` on the replay bus) puts it in replay mode. In replay mode it takes
only replay samples, and keeps the newest four live samples in the hand-over buffer. When the replay sample marked
``last`` (address X) has been taken, it returns to live mode and discards buffered samples that do not lie 1 to 4,095
addresses after X. It continues without a restart when the oldest kept sample, or with none kept the next live sample,
is X+1. Otherwise it restarts on the oldest kept sample, or on the next live sample when none is kept. A ``last`` with
no sample (an overrun, or capture enabled again) puts it back in live mode with a restart on the oldest live sample in
the buffer, or on the next live sample when the buffer is empty. In every mode the island also restarts on any input
whose address does not follow the previous input's, so no score ever spans a gap in the addresses.

Catching up. When the island goes live after a replay it is behind the live bus by the samples in its buffer and the
points in its queue. Until the buffer is empty and neither the queue nor the point stage holds a point, an input waits
in any cycle at whose end two points will wait in the queue, and a live sample that arrives meanwhile joins the buffer
behind the others. The queue still sends a point in every cycle while the island is behind, so the island catches up
with whatever that leaves over from the live input, and with a step of s a live rate up to s / 32,768 never overflows
after a replay either. The wait reads only registers, to keep the resampler's adder off the input select. A full buffer
that must take a live sample passes its oldest sample on even then, and the queue overflows if that sample makes two
points, as it would for any input that arrives too fast. Once caught up, the island takes live samples straight from the
bus again.

Resampler. The step s is the configured ``HYP_STEP``. The state is the previous input sample p and a 17-bit position
q, in 1/32,768 of a sample after p. A restarting sample only sets p to it and q to 0, and marks the next point as the
stream's first (``sof``). Every other input sample x, with address a, produces up to two points:

- while q < 32,768, a point at phase f = q[14:11] with value p + floor((x - p) * f / 16) and tag {a, f}, after which
  q = q + s,
- then q = q - 32,768 and p = x.

A step of at least 31,457 gives at most two points per input, and a step of at most 34,078 gives none for some inputs.

Queue. Points enter a two-entry queue that drains one per cycle into the partition's stream registers. Two points can
wait besides the one that leaves in the cycle, so a cycle that brings two points while two wait overflows. If a point
would not fit, the island outputs nothing in that cycle, drops the queue and the cycle's points, counts an overflow, and
restarts from its next input. A restart after a hand-over gap is not counted as an overflow.

The stream to the partition is {valid, sof, data[7:0], tag[16:0]}, 27 wires, plus ``rst_n``.

Correlator partition
~~~~~~~~~~~~~~~~~~~~

Each bin k slices the sample with its own offset, keeps the soft values in a delay line and correlates the sync word
at every sample, so all eight timing phases of a symbol are tested:

1. offset_k = ``OFFSET_BASE`` + k ``OFFSET_STEP``, computed without wrapping whatever its range;
   soft_k = clamp(floor((x - offset_k) ``DEV_GAIN`` / 16), -7, +7).
2. soft_k enters a 249-entry delay line d_k, clock-gated by the sample valid. d_k[j] is the soft value j samples ago.
3. score_k = sum over j < L of (``SYNC_WORD``\ [j] ? +d_k[8j] : -d_k[8j]), a 9-bit signed value.
4. The local best is the highest score_k, the lowest k on a tie, and leaves with the sample's tag.

Results are withheld until 8(L-1)+1 samples have entered since the last ``sof``. Delay-line flops have no reset,
because no result reads an entry older than that. The result bus carries {valid, bin[2:0], score[8:0], tag[16:0]},
30 wires.

Winner select
~~~~~~~~~~~~~

It captures the four result buses and loads the lock register, which drives the lock pins, one cycle later. The
window rules are those of the interface page. To fit the cycle after the capture, everything that does not depend
on the window or the locked result is worked out ahead of the capture registers and stored with the results: the
threshold compare and, for each pair of results, address order, score order, the near test (0 to 8 samples) and the
far test (outside 3 before to 11 after). Addresses are compared as a block of 16 and a 4-bit offset, so only the block
order needs a carry chain. This puts about 5 ns of logic behind the result pins, which the partition's 9.0 ns output
budget allows with the bus wire. After the capture, each result is placed against the window's base by equality
compares with three registers, the base's block and the blocks after and before it. A qualifying result 1 to 3
samples before the base moves the base back, and its block is then taken from those registers. The lock register
keeps the locked fields for the registers.

A 3-bit counter, loaded while the search is off, keeps the winner select from taking results in the first six cycles
of a search. A result of a point taken before the last clear can reach the capture register ten cycles after the
clear, and the search can be set again four cycles after it.

Register block
~~~~~~~~~~~~~~

The AXI4-Lite slave, the configuration registers, the status and interrupt logic, and the toggle senders and receivers
of the crossings. It runs on ``reg_clk`` and lies in the west region beside the AXI pins.

Latency
-------

Counted in core cycles from the completing sample on the pins to ``lock_valid`` on the pins:

========================================================  ======
Stage                                                      Cycles
========================================================  ======
Input station                                              1
Live bus capture in the island                             1
Resampler and output queue                                 2
Partition: input register, slicer, delay line, two adder   8
stages, two max stages, output register
Result capture in the winner select                        1
Running best and threshold into the lock register          1
Total                                                      14
========================================================  ======

The budget is 18 cycles. A second point from the same input sample waits one cycle in the queue, giving 15. At one
sample per cycle with a step below 32,768 a point can wait two cycles, giving 16. During a replay a partition holds the
replayed stream, so a live sample is searched only when the replay sends it, and the bound does not apply to sync words
that such samples complete, nor to those completed by samples that wait in an island's hand-over buffer after the
replay. Every station added on any bus must be added to all four partitions and entered here.

Measured latency
~~~~~~~~~~~~~~~~

The testbench measures every lock strobe against the cycle in which its completing sample was driven on the pins,
fails any strobe over 18 cycles, and prints the worst figure of each hypothesis at the end of the run. A hypothesis
here is one partition (``lock_hyp``) and one offset bin (``lock_bin``), numbered 6 x partition + bin. The ``live``
run is the one that locks on all 24: its case places a burst for every partition and bin at 4 Msps, and it then
repeats every partition and bin at two cycles a sample with the ``taps`` case. The figures below cover both parts
of that run, 351 strobes in all. The station count is the total of the table above.

==========  =========  ===  ========  ==============  =============  =====
Hypothesis  Partition  Bin  Stations  RTL, test=live  Final netlist  Limit
==========  =========  ===  ========  ==============  =============  =====
0           0          0    14        14              14             18
1           0          1    14        14              14             18
2           0          2    14        15              15             18
3           0          3    14        15              15             18
4           0          4    14        14              14             18
5           0          5    14        14              14             18
6           1          0    14        14              14             18
7           1          1    14        15              15             18
8           1          2    14        14              14             18
9           1          3    14        14              14             18
10          1          4    14        14              14             18
11          1          5    14        14              14             18
12          2          0    14        14              14             18
13          2          1    14        14              14             18
14          2          2    14        14              14             18
15          2          3    14        14              14             18
16          2          4    14        14              14             18
17          2          5    14        14              14             18
18          3          0    14        14              14             18
19          3          1    14        14              14             18
20          3          2    14        14              14             18
21          3          3    14        14              14             18
22          3          4    14        14              14             18
23          3          5    14        14              14             18
==========  =========  ===  ========  ==============  =============  =====

The RTL figures come from the Verilator build that sign-off makes of the bench, run with
``signoff run signoff/sync_bank.toml --only bench``, in its run ``test=live`` (lines ``latency hypothesis N
partition P bin B worst W cycles``). Three hypotheses reach 15 cycles, the figure given above for a second point from
one input sample. The ``replay`` run also measures latency across the end of a replay. It locks only partition 0 bin 3
and partition 1 bin 3, at 14 cycles. The final-netlist column is the worst over the four gate-level runs of ``test=live``
(seeds ``ones``, 1, 2 and 3) in the release sign-off of run clean-signoff-2, which simulate the bench with each
level's final netlist in place (the partition's run: its routed netlist in all four places under the top's RTL; the
top's run: the top's routed netlist around the partition's RTL). Both print the same figures as the RTL.

Reference model
---------------

``model/sync_model.py`` is a bit-accurate model of the resamplers, slicers, correlation, local best, window rules and
history addressing. It works on sample streams, not on cycles. ``model/make_cases.py`` writes the stimulus and the
expected lock results of every testbench case into ``tests/cases``.

The ``edges`` case, run in ``test=window``, ends with a segment at both ends of the offset rule (rule 1 under
Correlator partition). Hypotheses 2 and 3 have gain 63 with ``OFFSET_BASE`` and ``OFFSET_STEP`` at +127 and at
-128, so their bins 4 and 5 have offsets times gain of +40,005 and +48,006, and of -40,320 and -48,384. These lie
outside -32,768 to +32,767, and the bins slice -7 and +7 at every sample. The words that lock hypotheses 0 and 1 sit
at +116, -18, -120 and +12, where those bins would slice if their products kept only their low 14 bits.

Floorplan
---------

Both outlines are fixed at the figures reported at RTL freeze, and the floorplan scripts give them as numbers, so
that a netlist change cannot move an outline that chip integration plans against. They were derived from the cell
area and the utilisation targets as follows.

Partition. The core is the synthesized cell area with scan (225,656 um2) times 1.05 (taps, port and repair buffers
at the first placement), divided by the target utilisation of 50%, at the planned 650:800 aspect and rounded up to
whole rows and sites: 760.84 x 622.88 um. With margins of 5.52 and 5.44 um the die is 771.88 x 633.76 um
(489,187 um2, the specification's limit). All pins are on the north edge, on met2, west to east in the order of
the bus plan: the result bus at the west end, because it turns west to the winner select, then clock and reset in
the middle, the stream, the configuration, and the scan pins at the east end.

Top. The core is (top cells x 1.40 + SRAMs + partitions) / 0.46 at a 4:1 aspect, with 158,247 um2 of top cells and
3,094,901 um2 of macros: 5,365.90 x 1,343.68 um. The factor 1.40 covers the taps, which add about a third because
the rows outside the macros are long and sparsely used. With margins of 10.12 and 10.88 um the die is
5,386.14 x 1,365.44 um (7,354,452 um2, the specification's limit), a ratio of 3.94.

=========================  =====================================================================================
Region                     Contents
=========================  =====================================================================================
West, x below 500 um       Clock and reset entry, register block, scan pins, input station and winner select
                           beside the sample and lock pins in the south-west corner
Partition row              ``u_correlator_0`` to ``_3`` on the south edge from x = 500 um, 771.88 um wide with
                           20.24 um channels (under the 30 um limit), ending at x = 3,648 um
Bus band                   Above the row, 710 um high: live, replay, result, configuration, reset and scan buses,
                           the four resampler islands (each above its partition) and repeaters
SRAM block                 East of the row from x = 3,919 um: 2 x 2 SRAMs with a 60.26 um column gap and 198 um
                           between rows, bottom row MX and top row R0, so that every port-0 pin faces the middle
                           channel. Each top edge lies 0.8 um above a multiple of 6.9 um, which routed cleanly where
                           other offsets overflowed on this kit.
Middle channel             Port-0 capture registers in the two rows beside each SRAM's outputs, the port-0
                           stations, and the history controller at its west mouth
North and south channels   Port-1 capture registers in the two rows beside each SRAM's outputs, the rewind engine
                           in the north-east, and the rewind pins in the east fifth of the north edge
=========================  =====================================================================================

Narrow channels (between partitions, in the SRAM column gap and east of the SRAMs) carry soft placement blockages,
so that global placement leaves them to wires and repair buffers. Met5 over each partition is blocked for signals and
carries only the top's power straps.

Pins by edge: ``smp_*`` and ``lock_*`` from 1% of the south edge (the west fifth), ``rwd_*`` from 82% of the north
edge (the east fifth), and the scan, clock, reset and AXI4-Lite pins on the west edge.

Every partition input but the clock is driven by a buffer of the top's own beside the pin, so that the top's wire into
the pin is a few microns long. The buffers go in after global placement, those of neighbouring pins 2, 5 and 8 rows
outside the halo in turn, and any that timing repair removes or pulls more than 40 um away is put back before antenna
repair. The partition's view gives each input a gate area of 0.06 um2
and each output no diffusion area, because the partition's own wire from a pin to its cells is not in the view, and in
process order a partition's driver joins its pin only through that wire. A long top wire into such an input breaks the
antenna ratio whatever diodes stand beside it, while the top's gates on a partition output are protected by diodes as
on an undriven net. Sign-off's antenna check reads the macros' views, so no run measures a ratio with a macro's own
wire and gates.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a late logic fix can be made in metal alone once the chip's base
layers are frozen. The likely fixes are small: a register with a few gates in front of it (a missed pipeline stage or
a held flag), a changed compare or enable in a control unit, and an inverted or gated signal in a datapath. Every
group holds the same mix:

==========================  =====  =================================================================
Cell                        Count  Use
==========================  =====  =================================================================
``inv_2``                   2      inversions, and the second stage of a polarity fix
``nand2_2``, ``nor2_2``     2 + 2  any 2-input function with the inverters
``a21oi_2``, ``o21ai_2``    1 + 1  an enable or clear added in front of an existing term
``mux2_2``                  1      a select or a hold (recirculating) path
``xor2_2``                  1      a compare bit or a polarity change
``buf_8``                   1      a net of up to 1.6 mm (0.84 ns and 0.85 ns slew at ss on met3)
``sdfrtp_1``                2      a new register, or a second stage
``conb_1``                  1      the tie cell that holds the group's inputs
==========================  =====  =================================================================

The fourteen cells take 159 um2. The gates' inputs and the flops' ``D`` sit on the tie cell's ``LO`` and the flops'
``RESET_B`` on its ``HI``, so nothing floats. The gates and the tie cell are ``dont_touch``, so repair never sizes or
removes them.

Reach. A metal-only fix wires a spare into nets that pass nearby, so the spacing of the groups follows how far a
wire can run at 75 MHz. From the slow corner's tables with met3 capacitance, a ``nand2_2`` spare drives 200 um in
0.44 ns (0.40 ns slew) and 400 um in 0.68 ns (0.74 ns slew). The leg into the spare is driven by the cell already
on the net, which may be a ``_1``: a ``nand2_1`` takes 0.65 ns (0.69 ns slew) over 200 um and 1.07 ns (1.29 ns
slew) over 400 um, still inside the 1.5 ns slew limit. A fix with both legs at full reach therefore costs up to
1.1 ns in the partition and 1.8 ns at the top, and only a path with that much slack takes it. Every cell of the
partition lies within 200 um of a group, and every cell of the top within 400 um, where the band is long and its
units are spread out. Control logic, where a fix is most likely, gets groups of its own: at least three quarters of
each partition control unit's cells, and two thirds of each top control unit's, lie within 100 um (partition) or
150 um (top) of a group. The units are:

=========  ==============================================================================  ===========================
Level      Control units                                                                   Other units
=========  ==============================================================================  ===========================
Partition  result logic (tag and emit pipeline, ``res_*`` registers), local best,          the six bins
           configuration and input registers
Top        input station, history controller with the RAM wrappers, rewind engine,         the band's own buffers and
           winner select, register block with the crossings and the reset control, the     stations
           four resampler islands
=========  ==============================================================================  ===========================

The partition's netlist is flat, so its units are found by their registers' output nets (``g_bin[2].u_bin.*`` for bin
2), and the top's by instance name. The groups exist four times over in the partition, which is why its reach is set
so that it needs few. In run clean-signoff-11 the partition has 13 groups (182 cells, 2,066 um2, 1.1% of its placed
cells) and the top 29 (406 cells, 4,613 um2, 1.8%). The integration notes carry the table of every group.

Placement. Groups are placed by query after global placement, before scan stitching and detailed placement. Cells
that global placement leaves over a macro are left out, since legalisation moves them. Each control unit's placed
cells are split at the median of the longer side until every part lies within the control reach of its median, and
the largest parts get a group until the unit's share is met. Cells that no group reaches yet are then taken together
on a diagonal lattice whose squares are twice the reach wide, one group for each square's cells, and the few cells
still out of reach are covered one group at a time around the cell that reaches most of them. A group starts from the
cell of its part or square nearest the median, and the step fails when a unit misses its reach or share. A group
never goes in the rows along the core's edges that hold the port buffers (8 um), in a macro or its halo, in the three
rows beside a macro (an SRAM's capture registers, the buffers and diodes at a partition's pins), in a placement
blockage, or within 8 um of the lines along which the SRAM clock chains run. Where every cell of a part stands there,
the group moves to the nearest free point inside the core. The group's cells are placed on that point and legalised
with everything else, so they end within about 30 um of it. Timing repair may size a spare flop, which stays free.
``make spare-check`` checks every group on each level's last database (the mix by function, every input on the tie,
``dont_touch``, flops clocked and on a chain) and the reach of each unit's gates and registers again (buffers and
delay cells, which repair adds later, aside), with 10 um allowed for legalisation, and writes the table of groups
(position, nearest unit and the clock of its flops) that the integration notes carry.

What a metal-only fix can use is bounded by the groups near it. A register stage costs one flop a bit, and a group
has two, so a stage wider than the flops of the groups within reach (for example a 32-bit result stage in the winner
select) needs a base-layer change. A w-bit equality or magnitude compare costs about 2w cells, so rewriting a 12-bit
compare takes four or more groups. The winner select's compares that sit ahead of its capture registers are on the
result path from ``u_correlator_3``, whose margin is a few tenths of a nanosecond, so a fix there goes after the
capture register, in the lock cycle, instead. The per-unit table in the integration notes gives the groups and
flops within each unit's control reach.

Bus plan
--------

At 75 MHz a repeated met3 wire costs about 0.3 to 0.5 ns per mm at the slow corner, so every bus crosses the strip
in one cycle, and the stations are only the launch and capture registers at each end. Every result bus has the same
stations, so every hypothesis sees the same latency. No bus uses a feedthrough: a feedthrough would exist in all four
partitions, and the band has room for every bus.

=============  ==============  ==============================================  ===========================  ========================  ==========
Bus            Width           Route                                           Stations                     Repeaters                 Layers
=============  ==============  ==============================================  ===========================  ========================  ==========
live           23              Input station up the west region, east along    Input station, each island   Placed by repair about    met3 along,
                               the band to the islands and the controller      and the controller           every 0.6 to 0.8 mm       met2/met4
                                                                                                                                      across
replay         24              Controller west along the band to the islands   Controller, each island      As the live bus           As above
stream         27 + reset      Island straight down to the partition's north   Island output register,      None                      met2, met4
               per partition   pins                                            partition input register
result         30 per          Partition north pins up into the band, west,    Partition output register,   As the live bus           met3, met2
               partition       down to the winner select                       winner capture register
configuration  37 shared,      Register block east along the band              ``reg_clk`` launch,          As needed for slew        met3
               22 per          (island steps, partition configuration)         partition or island capture
               partition,
               16 per island
scan           8 per           West edge pins east along the band to the       None (shift at 20 MHz)       As needed for slew        met3
               partition       partitions' north pins
=============  ==============  ==============================================  ===========================  ========================  ==========

As built
~~~~~~~~

The table below is the bus plan as measured on the signed-off top: the stations and repeaters found by tracing each
bus from its launch to its capture registers, the wire length by layer from the routed database, how much of it
runs over a partition (a feedthrough would), and the worst flat slack (both levels' extracted parasitics) over the
bus's capture pins at each partition instance. ``make bus-plan`` measures it and ``make spec-tables`` writes it.

.. include:: bus_plan_built.rst

The band's worst cut is above ``u_correlator_0``, where about 450 wires cross: 120 result, 189 configuration, 23 live,
24 replay, about 60 status and overflow lines between the core units and the register block, and 32 scan. The band is
693 um high, which holds about 1,000 met3 tracks at a pitch of 0.68 um, so the cut needs under half of one layer.
The first global route of the placed top used 5.8% of its resources with no overflow.

Partition port budgets
----------------------

One set of budgets holds for all four placements, because the partition is hardened once. It is set by the far
cases: the result bus of ``u_correlator_3``, about 3.3 mm of wire to the winner select in the south-west, and the
configuration inputs of the same partition, about 3.5 mm from the register block.

====================  ========  ========================================================================
Ports                 Budget    Derivation
====================  ========  ========================================================================
``smp_*``, ``rst_n``  8.0 ns    Island register 0.1 to 0.6 mm above the pins: clock-to-output 1.0 ns and
                      input     0.5 ns of wire leave 6.5 ns of margin at the top
``cfg_*``             8.0 ns    Up to 3.5 mm from the register block: 1.0 + 1.8 ns of repeated wire
                      input
``res_*``             9.0 ns    Up to 3.3 mm to the winner select, whose compare logic sits ahead of the
                      output    capture register: 8.35 ns at the far placement on the first routed top,
                                where a result reaches its pin about 1.2 ns after the partition's mean
                                clock arrival at ss
``res_*``             -0.20 ns  The top balances the partitions' port registers to its own result
                      output    registers, some of which capture a result through buffers alone: the
                      hold      margin at 0 ns was 0.085 ns at ss and 0.011 ns at ff on the first routed top
``scan_*``            20.0 ns   Shift only (50 ns): the tester's 10 ns at the top's west-edge pins and up
                      in, out   to 3.7 mm of the top's wiring, 5.4 ns at ss on the first routed top's
                                repeaters (run sync_bank-route-2)
====================  ========  ========================================================================

Inside the partition each port has a register next to its pin, so 13.333 - 8.0 - 0.4 ns (uncertainty) leaves
4.9 ns for a flop and a pin buffer. The result outputs are the exception. Flat timing of the first routed top
(ECO round G of sync_bank-eco-1, with both levels' parasitics) found the top's path from ``u_correlator_3``'s
``res_tag[14]`` 0.35 ns over an 8 ns budget, so the results take 9 ns and leave 3.9 ns inside the partition.
Every other input and output has a hold budget of 0 ns. The results hold 0.2 ns past the mean, because the same
run left them only 0.011 ns at ff, and the corrected partition views let the top's tree clock the partitions'
registers about 0.13 ns (ss) earlier against its own. The budgets count from the mean clock arrival at the
partition's registers, and flat timing of the routed levels checks them at all four placements.

The top's own timing reads the partition's views, whose clock-to-output arcs give what the partition does, not what
its budget allows. A top path from an output that the partition drives early can then take more than its share and
still meet timing: in clean-signoff-5 the top's path from ``u_correlator_3``'s ``res_tag[13]`` had 2.0 ns of slack
on the views, behind three weak repeaters on 3.3 mm of wire, and took 0.064 ns more than its 9 ns, and
``u_correlator_2``'s ``res_bin[1]`` and ``res_bin[2]`` held 0.002 ns short of the -0.20 ns budget. So the partition's
abstract step also writes, at each corner, every output's share of the period (13.333 - 0.4 - 9.0 = 3.933 ns for
setup, 0.05 + 0.20 = 0.25 ns for hold) and its mean register arrival, and the top's repair sessions (after the
tree, at global route and in the ECO) give each partition's clock-to-output arcs the latest and earliest times that
the budget allows, counted from the mean arrival that flat timing uses: midway between the early and late clock
arrival at the partition's clock pin, plus the partition's own mean insertion. On clean-signoff-5's routed top this
analysis reads -0.060 ns of setup at ``res_tag[13]`` and +0.001 ns of hold at ``res_bin[1]``, where flat timing reads
-0.064 and -0.002 ns. Sign-off and the top's final reports still read the views.

The top's own input ports count from the mean clock arrival too, and there the two analyses average over different
registers. The top's SDC, read with the partitions as views, takes the mean of the top's own ``core_clk`` registers
(2,515 in clean-signoff-11); flat timing takes every register of both levels (29,255), nine in ten of them inside
the partitions, and at ff those arrive earlier. In clean-signoff-11 the two means stood 0.049 ns apart at ff, and
flat timing missed hold by 0.002 ns from ``rwd_req_addr[8]`` where the top's sign-off read +0.045 ns. The ECO's edit
session therefore sets the SDC's minimum input delays on ``core_clk`` earlier by the difference of the two means at
ff, which it computes from the partition's register count (its final clock report), its budget file's mean
insertion and the clock arrival at each instance, so that its hold repair meets both counts. The maximum input
delays stay as the SDC gives them, since the top's count is the stricter one for setup on an input. ``reg_clk``
clocks no register inside the partitions, so its ports keep their delays. For outputs the flat count is the
stricter one for setup, and flat timing judges it. In clean-signoff-13 (commit 8a772bd, the same placement and
routes up to the ECO) the offset was 0.049 ns; the top's sign-off read +0.104 ns of hold and flat timing +0.059 ns
at ff.

At closure the result outputs' setup budget went from 8.0 to 9.0 ns and their hold budget from 0 to -0.20 ns, both
for the reasons above; every other budget is the one first set. The table below gives, for each port group, the
budget and the worst margin at each of the four placements from flat timing of the clean run, in both modes and at
both corners. ``make spec-tables`` writes it from the per-pin tables of ``make flat-timing``.

.. include:: port_budgets_built.rst

Clocks, power and scan
----------------------

The core clock runs from its west pin on a buffered trunk along the band, with a tap for each partition and island and
one for the SRAM block. The partitions' port registers, the top's stations and the SRAM clock pins are balanced on it.
Each SRAM clock pin has a chain of buffers of its own, one every 250 um from the SRAM station along the block's west
side and the middle of the pin's channel, because a pin hung on the nearest register leaf's net loaded that net with up
to 1 mm of wire. The chains keep to the middle of the channels, so that the rows beside the SRAM outputs are left to the
capture registers. These are placed beside their pins before global placement and held there while it runs, each with
room for its strongest drive, so that every SRAM output drives a few microns of wire. ``reg_clk`` enters through a
buffer beside its west pin and drives a tap of its own, which the tree builder moves to the middle of its registers, and
it is balanced to the core taps. Without the tap the builder moved the entry buffer itself, and in run clean-signoff-25
the port net then ran 950 um with 1.49 ns of slew at ss. On the routed top the ECO splits a net of the tree builder's
that spans over 1,200 um, or a leaf whose loads read over 140 ps at tt, with a copy of its driver at the centre of the
farther group of loads, and a net inside a tap's tree whose loads read over 0.6 ns at ss with a copy beside the driver,
which adds only a pin to the net above. In clean-signoff-27 a level-3 net of the SRAM station's tap, 15 leaf buffers on
about 2 mm of wire at 0.81 ns, had left four leaves 0.4 ns late.

The top's supplies are fed at the west and east ends of its met5 straps, where the chip's ring meets the strip. The
IR budget of 3% per rail is shared as 1% in the partition and 2% at the top. Over the partition row met5 is the only
feed into the partitions. The platform's default straps (1.6 um at a 27.2 um pitch, about 38 um of met5 per net
across the row) dropped an estimated 43 mV (2.4%) at mid-strip at the replay workload, and the drop scales with the
inverse of the width. The row therefore gets seven 10 um straps per net (70 um), for about 24 mV (1.3%). The band
and the SRAM block get five 3.2 um straps per net, which leaves tracks to the buses. The partition has met1 rails
and 1.6 um met4 straps at an 80 um pitch, which are its supply pins. The SRAMs are taken at 4 mW each for analysis,
an estimate, because the macro has no power model.

Spare flops are clocked and tested like every other flop. Each takes the clock root of the nearest register of the unit
it was placed for (``reg_clk`` in the register block, ``core_clk`` elsewhere), so the tree builder gives it a leaf and
balances it, and scan stitching puts it on a chain, where ``scan-check`` traces it. A spare group that stands more than
250 um from every other register of its tap, as in the channels beside the partitions, is the exception, and so is a
scan lockup latch that stands as far off. Such a sink is kept out of the tree builder and gets a chain of clock buffers
of its own, one every 250 um, which starts beside the station's trunk buffer (for ``reg_clk``, beside the entry buffer),
ahead of the tap, and which is delayed to the registers' arrival, because every scan flop is a port register through
``scan_en``. In run clean-signoff-25 a leaf stretched across such a gap, and the ECO's splits of it, delayed the
registers under the nets above it by up to 0.59 ns. A spare flop's scan paths get hold repair like any other. An ECO
that uses one then only moves its ``D`` off the tie net and takes a load on ``Q``. Its clock, chain and reset-off wiring
stay as they were signed off, so the fix adds no clock wire and no chain is broken or restitched. A flop with a tied
clock would save a few leaf loads, but its use would need a new clock wire in metal to a leaf whose arrival is already
balanced, and it would sit off the chains. A spare register that needs a reset moves ``RESET_B`` from the tie to its
unit's reset net. The partition resets synchronously, so there a gate in front of ``D`` serves.

Clock arrival spread
~~~~~~~~~~~~~~~~~~~~

The flat clock report gives every ``core_clk`` register clock pin of both levels, the partitions' registers at all
four placements included. ``make clock-split`` splits each arrival into the parts of the tree that its path runs
through, reading the flat design with both levels' extracted parasitics as the clock report does. At ss:

=================================  ==================================  ==================================  =====================
Part                               clean-signoff-27 (release 1.5)      clean-signoff-28 (b) (release 1.6)  Origin
=================================  ==================================  ==================================  =====================
All register clock pins            6.471 to 7.269 ns (mean 6.758)      6.410 to 7.084 ns (mean 6.756)
Trunk to the station               0.419 to 2.967 ns                   0.425 to 2.854 ns                   floorplan
Balance stages ahead of a tap or   1.078 to 5.349 ns                   1.080 to 5.368 ns                   choice, 0.22 ns steps
partition pin
Top leaf tree below a tap          0.440 to 2.110 ns (lone sinks'      0.439 to 2.106 ns (lone sinks'      tree builder
                                   chains included)                    chains included)
SRAM station's leaves              0.331 ns apart (leaf part of the    0.369 ns apart (leaf part of the    tree builder
                                   SRAM tap's 800 registers)           SRAM tap's 800 registers)
Partition, pin to registers        2.24 to 2.65 ns                     2.25 to 2.71 ns                     tree builder
One partition's registers          0.392 ns apart                      0.392 ns apart                      tree builder
ECO useful-skew cells              none                                none                                choice
Spread at ff                       0.304 ns                            0.270 ns
=================================  ==================================  ==================================  =====================

The trunk and the balance stages are large, but they cancel by design: each station's stages bring its registers to
a common target, so what is left of them is the spread between the groups' means (28% of the variance at ss in
clean-signoff-11, whose trees release 1.3's run clean-signoff-13 repeats up to the ECO). The rest comes from inside the groups. In release 1.2 the earliest pin was the scan lockup latch
``scan_lockup_2``, which was the only ``core_clk`` sink of the west station and sat behind 24 balance stages whose
rising and falling edges drift 0.55 ns apart. The balance reads a latch on its opening (falling) edge, and the clock
report reads the rising one, which put the latch 0.26 ns ahead of every flop. In release 1.3 spare flops share that
tap, so its leaf tree is an ordinary one and the latch lands with them. Without the useful-skew cells the release's
spread at ss is 0.642 ns.

Two parts come from how the trees are built rather than from a choice. The partition's tree builder matches the
free-running tree to the latest bin in whole ``clkbuf_16`` stages, which leaves the other bins early (in release 1.3
bins 2 and 4 by 0.185 and 0.238 ns at ss, the rest by 0.036 to 0.080 ns), and the SRAM station's tap covers the whole
SRAM block, so its leaves differ by up to 0.49 ns. A buffer ahead of each early bin's clock gate and ahead of each
early leaf was tried in run clean-signoff-12. It brought every bin within 0.05 ns of the free-running tree, but the
top then failed sign-off: setup by 0.333 ns in the functional mode on ``scan_en`` to the scan enables of spare flops
in the SRAM block, and clock slew at tt by 14 ps. Run clean-signoff-14 (commit 522b31a, not on the release branch)
tried the bins' buffers alone, with the scan enable's buffers upsized in the ECO. Its bins came within 0.072 ns of
the free-running tree, one partition's registers 0.298 ns apart against 0.392, and all registers 6.389 to 7.059 ns
at ss (2.390 to 2.656 ns at ff); the partition and every own check passed, but the top failed clock slew at tt again
(170.52 ps against 150 on nine pins of one leaf net of ``u_correlator_1``'s tap that spans 375 um, which no ECO rule judges),
so the slew miss of clean-signoff-12 did not come from the leaf buffers alone. Neither fix is in release 1.3, so the
parts above stand as built. An ECO on this release works with a flat hold margin of +0.059 ns at ff (run
clean-signoff-13). The figures come from ``make clock-split`` on each run's build; release 1.2's column (run
clean-signoff-8, rebuilt at b9016e9) stands in this table at tag ``v1.3``. In release 1.4 the SRAM station's row is read
as the spread of the leaf part among the registers of the SRAM block's tap, since the basis of the earlier column was
not read again, and the ECO lent no register clock delay. Release 1.4 builds the trees as release 1.3 did; its ECO's
leaf splits and the span rule's splits of ``reg_clk``'s tree are its only changes to them. Release 1.3's column (run
clean-signoff-13) stands in this table at tag ``v1.4``. Release 1.4's column (run clean-signoff-24) stands in this table at tag ``v1.5``. Release 1.5 takes the lone sinks off the taps onto chains of
their own, hangs ``reg_clk``'s registers on a tap behind the entry buffer, and its ECO gives slow nets inside a tap's
tree a copy of their driver; in clean-signoff-27 the SRAM tap's registers had spanned 0.686 ns at ss in sign-off before
that rule, against the 0.331 ns of leaf part above after it. Its latest register is ``u_island_1/u_queue/_1126_`` on
``u_correlator_1``'s tap (group mean 0.175 ns after all registers' mean), and its leaf splits, as the span rule's, were
not balanced again. Release 1.6 builds the trees as release 1.5 did; its column comes from ``make clock-split`` on
the build of clean-signoff-28 (b), with the partition's parts read as insertion from the first cell inside the
partition.

Every flop is on a scan chain of at most 2,000 flops. The partition has ``NUM_BINS`` / 2 + 1 chains (four at six
bins, 1,665 flops each), and the top has two. Every chain has its own scan pins on the west edge. Clock gates are
``sky130_fd_sc_hd__sdlclkp_4`` behind the ``clock_gate`` wrapper, with ``scan_en`` as the test enable. The reset
synchronizers are bypassed by ``scan_mode``.
