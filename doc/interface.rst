Interface of sync_bank
======================

The bank is seen from outside through five interfaces: the sample input and the lock output toward the demodulator, the
rewind port toward the packet handler, the AXI4-Lite register port toward the fabric, and the scan pins. This page
defines everything that can be observed at those ports, so that the block can be verified from it alone. Internal
structure is in the specification.

Clocks and resets
-----------------

``core_clk`` runs at 75 MHz (13.333 ns). ``reg_clk`` is ``core_clk`` divided by two in the clock controller outside the
bank, with its rising edges aligned to every other rising edge of ``core_clk``. The two clocks are one synchronous pair.
The sample, lock and rewind ports are on ``core_clk``. The register port and ``irq`` are on ``reg_clk``.

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is synchronised inside the bank by two flops, so
the logic behind it leaves reset at the second rising edge of its clock after the pin rises. We call the cycles between
the pin falling and that edge the domain's reset. Either reset may be applied alone, at any time.

======================  ===  ==========  ============================================================
Port                    Dir  Clock       Description
======================  ===  ==========  ============================================================
core_clk                in               Core clock, 13.333 ns
reg_clk                 in               Register clock, 26.666 ns, synchronous to core_clk
core_rst_n              in   async       Core domain reset, active low
reg_rst_n               in   async       Register domain reset, active low
======================  ===  ==========  ============================================================

Sample input
------------

================  ===  =========  ==================================================================
Port              Dir  Clock      Description
================  ===  =========  ==================================================================
smp_valid         in   core_clk   A sample is present in this cycle
smp_data[7:0]     in   core_clk   Soft frequency sample, two's complement
================  ===  =========  ==================================================================

There is no backpressure. A sample is accepted at a rising edge of ``core_clk`` when ``smp_valid`` is 1 and the core
domain is out of reset. Samples presented during the core reset are dropped. Every accepted sample receives a 13-bit
history address. The first sample accepted after a core reset gets address 0, and each later one the next address
modulo 8,192. Addresses are given whether or not capture is enabled. The demodulator sends at most 4 Msps, one sample
in about 18.75 cycles, but the port accepts one sample in every cycle.

Lock output
-----------

================  ===  =========  ==================================================================
Port              Dir  Clock      Description
================  ===  =========  ==================================================================
lock_valid        out  core_clk   One-cycle strobe: a lock or a better lock in the same window
lock_hyp[1:0]     out  core_clk   Symbol-rate hypothesis (partition 0 to 3)
lock_bin[2:0]     out  core_clk   Frequency-offset bin within the hypothesis
lock_score[8:0]   out  core_clk   Correlation score, two's complement
lock_addr[12:0]   out  core_clk   History address of the sample that completed the sync word
lock_phase[3:0]   out  core_clk   Interpolation phase of the resampled point, in sixteenths of a sample
================  ===  =========  ==================================================================

The fields are valid with ``lock_valid`` and hold their value until the next strobe. All lock outputs are 0 during
the core reset and after it until the first strobe.

While the search is armed, the first result whose score is at or above ``THRESHOLD`` raises ``lock_valid`` and opens
a lock window. Inside the window, every later result that beats the locked one raises ``lock_valid`` again with its own
fields. A result beats the locked one when its score is higher, or the scores are equal and its address lies earlier in
the window, or both of those are equal and its hypothesis number is lower. The window holds the results whose address
lies 0 to 8 samples after the first strobe's address (one nominal symbol plus the strobe's own sample). The window
closes, and the search disarms, at the first result whose address lies 12 to 4,095 samples after the first strobe's
address. Results 9 to 11 samples after it are ignored. The gap of three samples covers the largest difference in
delay between partitions, so the outcome does not depend on the order in which the partitions report. Results that
arrive in the same cycle are taken in address order, and at one address the lower hypothesis first. After the window
closes no strobe is raised until the search is armed again with the ``ARM`` command or by enabling the search. An
``ARM`` that arrives while a window is open is ignored.

Every strobe appears at most 18 core cycles after its completing sample was on ``smp_data``. The design gives 14
cycles, or 15 when the sample's resampler produced two points from one input.

A *result* here is the best score over the offset bins of one hypothesis at one resampled point. Its address is that
of the newest input sample used by the interpolation, which is the sample that completed the sync word.

Rewind port
-----------

==================  ===  =========  ================================================================
Port                Dir  Clock      Description
==================  ===  =========  ================================================================
rwd_req_valid       in   core_clk   Request present
rwd_req_ready       out  core_clk   Request accepted when both are 1
rwd_req_addr[10:0]  in   core_clk   First history word (sample address divided by four)
rwd_req_len[10:0]   in   core_clk   Number of words minus one
rwd_valid           out  core_clk   Beat present
rwd_ready           in   core_clk   Beat taken when both are 1
rwd_data[31:0]      out  core_clk   History word: byte k holds sample 4w+k
rwd_last            out  core_clk   Last beat of the request
rwd_err             out  core_clk   The request ended early, with this beat (which holds no word)
==================  ===  =========  ================================================================

``rwd_err`` is an addition to the planned port list. It tells the packet handler at the port why a stream ended, which
the plan left to a register that the packet handler cannot read.

``rwd_req_ready`` is 1 when no request is active and the core domain is out of reset. An accepted request streams
``rwd_req_len`` + 1 words from word ``rwd_req_addr`` upward, modulo 2,048. The beat with the last word has
``rwd_last`` = 1 and ``rwd_err`` = 0. The next request is accepted only after that beat has been taken. Once
``rwd_valid`` is 1, the beat and its fields stay until ``rwd_ready`` is 1.

Word w is *held* when all four of its samples were captured since capture was last enabled and it has not been
overwritten. With W the word that the writer is filling (next captured sample's address divided by four), k the number of its
samples already written (0 to 3), and d = (W - w) mod 2,048, word w is held when d is at least 1 and 4d + k is at most
``FILL``. When d is 0 the request points at the writer's word. The stream then waits until that word is complete and
written, and delivers it from the cycle after the write. A stream that catches up with the writer also waits in this
way. A word is never read on either memory port in the cycle of its write.

A request ends early with one extra beat that has ``rwd_last`` = 1, ``rwd_err`` = 1 and ``rwd_data`` = 0, after the
words already delivered, and sets ``STATUS.REWIND_ERR``, when:

- its first word is neither held nor the writer's word when it is accepted,
- the writer overwrites a word of the request before it has been read,
- it waits at the writer's word while capture is disabled, or
- the ``REWIND_ABORT`` command arrives. A beat already presented is completed first.

The first word is checked against a copy of the writer's position that is up to four cycles old, and a request
taken in the first two cycles after capture is enabled waits for the new position. A core reset ends a stream at once,
with no last beat. ``rwd_valid`` and ``rwd_req_ready`` are 0 during the reset.

Register port
-------------

The register port is an AXI4-Lite slave on ``reg_clk`` with 8-bit addresses and 32-bit data. All registers are word
aligned. ``s_axi_bresp`` and ``s_axi_rresp`` are always OKAY. Reads of unmapped addresses return 0 and writes to them
are ignored. ``s_axi_wstrb`` selects the bytes written in read-write registers. It is ignored for ``COMMAND`` and
``STATUS``, which act on every written 1.

==================  ===  =========  ================================================================
Port                Dir  Clock      Description
==================  ===  =========  ================================================================
s_axi_awvalid       in   reg_clk    Write address valid
s_axi_awready       out  reg_clk    Write address ready
s_axi_awaddr[7:0]   in   reg_clk    Write byte address
s_axi_wvalid        in   reg_clk    Write data valid
s_axi_wready        out  reg_clk    Write data ready
s_axi_wdata[31:0]   in   reg_clk    Write data
s_axi_wstrb[3:0]    in   reg_clk    Write byte strobes
s_axi_bvalid        out  reg_clk    Write response valid
s_axi_bready        in   reg_clk    Write response ready
s_axi_bresp[1:0]    out  reg_clk    Write response, always OKAY
s_axi_arvalid       in   reg_clk    Read address valid
s_axi_arready       out  reg_clk    Read address ready
s_axi_araddr[7:0]   in   reg_clk    Read byte address
s_axi_rvalid        out  reg_clk    Read data valid
s_axi_rready        in   reg_clk    Read data ready
s_axi_rdata[31:0]   out  reg_clk    Read data
s_axi_rresp[1:0]    out  reg_clk    Read response, always OKAY
irq                 out  reg_clk    Interrupt: any enabled sticky status bit is set
==================  ===  =========  ================================================================

The slave holds one write and one read at a time. The write address and the write data are taken independently, in
either order or together. If the later of the two handshakes is in cycle h, the register changes at the end of cycle
h+1, and the new value and ``s_axi_bvalid`` both appear in cycle h+2. A second write may be taken while a response
waits for ``s_axi_bready``, and then waits itself until that response is taken. A read is answered in the cycle after
its address is taken. A read whose address is taken in cycle h+1 returns the value from before the write, and a read
taken later returns the new value. Address bits [1:0] are ignored. All ready and valid outputs and ``irq`` are 0
during the register reset, so no transfer is accepted while the logic behind the port is in reset.

Register map
~~~~~~~~~~~~

=======  ============  ======  ============  =========================================================
Offset   Name          Access  Reset         Fields
=======  ============  ======  ============  =========================================================
0x00     CTRL          RW      0             [0] CAPTURE_EN, [1] SEARCH_EN
0x04     COMMAND       W       0             [0] ARM, [1] REPLAY, [2] REWIND_ABORT; reads 0
0x08     STATUS        R/W1C   0             [0] LOCK, [1] REPLAY_DONE, [2] REPLAY_OVERRUN, [3] OVERFLOW,
                                             [4] REWIND_ERR (sticky, write 1 to clear); [8] ARMED,
                                             [9] REPLAY_BUSY, [10] REWIND_BUSY, [11] CORE_RESET (read only)
0x0C     IRQ_ENABLE    RW      0             [4:0] enables for STATUS[4:0]
0x10     THRESHOLD     RW      0x0A0         [8:0] lock threshold, two's complement
0x14     SYNC_WORD     RW      0             [31:0] sync word; bit L-1 is sent first, bit 0 last
0x18     SYNC_LEN      RW      31            [4:0] L - 1; writes below 15 store 15
0x20     HYP_STEP0     RW      0x8000        [15:0] resampler step of hypothesis 0, 32,768 = nominal
0x24     HYP_STEP1     RW      0x8000        as HYP_STEP0, hypothesis 1
0x28     HYP_STEP2     RW      0x8000        as HYP_STEP0, hypothesis 2
0x2C     HYP_STEP3     RW      0x8000        as HYP_STEP0, hypothesis 3
0x30     HYP_SLICE0    RW      0x00000010    [5:0] DEV_GAIN (16 = unity), [15:8] OFFSET_BASE,
                                             [23:16] OFFSET_STEP, both two's complement
0x34     HYP_SLICE1    RW      0x00000010    as HYP_SLICE0, hypothesis 1
0x38     HYP_SLICE2    RW      0x00000010    as HYP_SLICE0, hypothesis 2
0x3C     HYP_SLICE3    RW      0x00000010    as HYP_SLICE0, hypothesis 3
0x40     FILL          R       0             [13:0] samples held, 0 to 8,192
0x44     WRITE_ADDR    R       0             [12:0] address that the next accepted sample will get
0x48     LOCK_POS      R       0             [12:0] ADDR, [19:16] PHASE, [25:24] HYP, [30:28] BIN
0x4C     LOCK_SCORE    R       0             [8:0] score of the last strobe, two's complement
0x50     OVERFLOWS     R       0             [8i+7:8i] overflow count of hypothesis i, saturating at 255
=======  ============  ======  ============  =========================================================

``HYP_STEP`` writes outside 31,457 to 34,078 (0.96 to 1.04 of nominal) store the nearer limit. The step is the
distance between resampled points in input samples, as 32,768 times the nominal rate divided by the hypothesis rate.

``THRESHOLD``, ``SYNC_WORD``, ``SYNC_LEN``, ``HYP_STEP`` and ``HYP_SLICE`` are configuration. Writes to them while
``SEARCH_EN`` is 1 are ignored, so the search always runs on one configuration. They can be changed at any time while
the search is off, whether capture runs or not.

``FILL``, ``WRITE_ADDR``, the lock registers, ``OVERFLOWS`` and the read-only bits of ``STATUS`` show the core state
as it was at the read. ``CORE_RESET`` is 1 while the core domain is in reset, and the core-domain registers then read
their reset values.

Operation
---------

Capture. Setting ``CAPTURE_EN`` clears ``FILL`` and writes every later accepted sample into the history. ``FILL``
counts the samples written and stops at 8,192. Clearing ``CAPTURE_EN`` stops writing and keeps the history and
``FILL``. The held samples are then the ``FILL`` samples before the last one captured, while ``WRITE_ADDR`` keeps
counting accepted samples. The history can be captured while the search is off, which is how the receiver sniffs.
Setting ``CAPTURE_EN`` again discards the history, and an active rewind request then ends with the ``rwd_err``
beat.

Search. Setting ``SEARCH_EN`` arms the search and starts every hypothesis on the live samples, from the first sample
accepted after the write takes effect. A score is produced only once a hypothesis has seen 8(L-1)+1 resampled points since it started, so no score
spans a start. Clearing ``SEARCH_EN`` stops the search, cancels a running replay and disarms.

Commands. ``ARM`` arms the search again after a lock window has closed, and starts no window by itself. ``REPLAY``
starts a replay when the search is on and no replay is running, and is ignored otherwise. ``REWIND_ABORT`` ends the
active rewind request as described above and is ignored when none is active. A command written while the core domain
is in reset is dropped.

Replay. A replay sends the N = min(``FILL``, 8,192) held samples, oldest first, to every hypothesis at full clock rate, paced so that the hypothesis with the smallest step receives at most one point
per cycle. Every hypothesis restarts on the first replayed sample. Samples that arrive during the replay are captured
as usual, and the replay continues through them until it has sent the newest sample. Each hypothesis then continues on
the live samples from the next address, without a restart, so a sync word that straddles the end of the replay is
still found. ``REPLAY_DONE`` is set when the newest sample has been sent. With N = 0 it is set at once. A full replay
of 8,192 samples with no live input takes at most 8,600 cycles with every step at 31,457. Live samples that arrive
during the replay lengthen it by the time needed to send them as well.

If the writer overwrites a history word that the replay has not yet read, which needs a live rate above the replay
rate, the replay stops, ``REPLAY_OVERRUN`` is set, and every hypothesis restarts on the live samples. Re-enabling
capture during a replay ends it in the same way, because it discards the history.

Overflow. Each hypothesis has a queue of two resampled points. At a live rate of one sample per cycle a step below
32,768 gives more points than the partition accepts. When the queue would overflow, the hypothesis drops its stream,
adds one to its ``OVERFLOWS`` count, sets ``STATUS.OVERFLOW`` and restarts from its next input sample. At the
demodulator's 4 Msps this never happens, and during a replay the pacing prevents it. With a step of s, an input rate
at or below s / 32,768 samples per cycle never overflows.

Interrupt. ``irq`` is 1 while any bit of ``STATUS[4:0] & IRQ_ENABLE[4:0]`` is 1. Events from the core domain set the
sticky bits whatever the phase of ``reg_clk``, so a one-cycle core event is never lost.

Resets of one domain
--------------------

A core reset alone returns the core domain to its reset state: addresses restart at 0, ``FILL`` is 0, replay and
rewind stop, the lock outputs are 0 and the search is disarmed. The registers keep their values. When the reset ends
with ``SEARCH_EN`` still 1, the search starts and arms as if it had just been enabled, and with ``CAPTURE_EN`` still 1
capture restarts with ``FILL`` at 0.

A register reset alone returns every register to its reset value, so capture and search stop. The core keeps its
history, ``FILL``, addresses and lock fields. The sticky status bits and ``irq`` are cleared. No reset of either domain
ever issues a command.

Conflicts and ordering
----------------------

Two requests can meet on one address or resource, such as a port of a history SRAM, the rewind engine or a sticky
status bit. The tables give what the bank does in each such case, or say that the order is free. Where a rule is
already given above, a row only refers to it. The last column names the testbench test (``+test=NAME`` of
``tb/sync_bank_tb.sv``) that checks the outcome, or says that no run of the testbench checks it.

A write to ``CTRL`` or ``COMMAND`` takes effect at a rising edge of ``reg_clk``, which is also a rising edge of
``core_clk``. We call that core edge E and number the core edges after it E+1, E+2 and so on. The core acts on an
``ARM`` command in the core cycle that starts at E+1, and on ``REPLAY`` and ``REWIND_ABORT`` in the cycle that starts
at E+2. A command *meets* a core event when both fall in that cycle. An ``s_axi_wdata`` word with several command bits
set gives each command as if it had been written alone, so ``ARM`` acts one cycle ahead of the others.

History and memory ports
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Test
   * - A ``CTRL`` write meets a sample at the input
     - Capture follows ``CAPTURE_EN`` from the sample accepted at edge E. The search follows ``SEARCH_EN`` from the
       sample accepted at E+1, as under Operation.
     - None. The testbench leaves a quiet gap after every ``CTRL`` write.
   * - The writer's port-0 write meets a replay read of the same SRAM slot
     - The replay reads first and the write waits one cycle, so a replay of a full history that starts in the
       writer's own slot still sends the oldest word, and ``REPLAY_OVERRUN`` stays 0. Samples not yet written to
       the SRAM are sent from the history controller's registers.
     - ``replay`` (full history, a live sample completing the writer's word as the replay starts)
   * - Live input overwrites a word that the replay has not read
     - The overrun of the Replay paragraph.
     - ``overrun``, and ``replay`` for re-enabled capture
   * - ``REPLAY`` meets live samples, up to one per cycle
     - N counts the samples accepted up to edge E, and later samples are replayed as under Replay.
     - ``replay`` (``REPLAY`` written during input at one sample per cycle, at eight start places and four delays)
   * - A rewind read on port 1 meets the writer
     - The held range, the wait at the writer's word and the overwrite ending of the Rewind port section apply.
     - ``rewind`` (writer's word, catch-up with the writer, overwritten request)
   * - A replay read on port 0 and a rewind read on port 1 address one word in one cycle
     - Both return the stored word. The order is free.
     - None aims at it. ``reset`` runs a replay and a rewind stream at once.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Test
   * - ``REPLAY`` while a replay runs, including the cycle in which it ends or stops
     - Ignored as under Commands, up to and including the cycle in which the replay ends or stops. ``REPLAY`` in
       any later cycle starts a replay.
     - None
   * - ``REPLAY`` while a rewind stream runs, or a request accepted while a replay runs
     - The two are independent and the order is free. Neither changes the other's words or timing at the ports.
     - ``reset`` (replay and request just after a register reset)
   * - ``REWIND_ABORT`` while a replay runs and no request is active
     - Ignored. The replay goes on.
     - ``axi`` checks the abort with no request and no replay. None with a replay.
   * - ``REWIND_ABORT`` while a request waits or streams
     - The early end of the Rewind port section.
     - ``rewind`` (abort while waiting at the writer, after one word)
   * - ``REWIND_ABORT`` meets the cycle in which a request is accepted
     - Ignored, and the request runs normally.
     - None
   * - ``REWIND_ABORT`` meets the last beat
     - When the beat with ``rwd_last`` = 1 is on the port in that cycle, taken or not, the abort is ignored and the
       request ends normally. When the last word has been read but is still queued behind the presented beat, the
       request ends with the ``rwd_err`` beat after the presented beat, and the queued words are dropped.
     - None
   * - ``REWIND_ABORT`` after the request has already failed
     - Ignored. Exactly one ``rwd_err`` beat is sent.
     - None
   * - ``ARM`` while the search is off, while armed with no window open, or in the cycle in which a result
       closes the window
     - Ignored in every case. In the closing cycle the window still counts as open (see Lock output), so the
       search stays disarmed until the next ``ARM``.
     - None. ``window`` writes ``ARM`` only after the window has closed.
   * - Clearing ``SEARCH_EN`` meets a result at the winner select
     - A strobe can still appear at E+1. None appears after it.
     - None

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Test
   * - A read and a write of one register close together
     - The rule of the Register port section.
     - ``axi``
   * - A second write while a response waits
     - The rule of the Register port section.
     - ``axi``
   * - A core event sets a sticky ``STATUS`` bit at the same ``reg_clk`` edge as a write of 1 to that bit takes
       effect
     - The bit stays set, so the event is not lost. A bit set at an earlier edge is cleared by the write.
     - None
   * - A ``STATUS`` read meets a core event
     - A read whose address is taken in the ``reg_clk`` cycle that ends with the bit being set returns it clear.
       The next read returns it set.
     - None

Resets
~~~~~~

The first cycle after a reset is the cycle that starts at the edge where the domain leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Test
   * - A sample, a rewind request and a ``COMMAND`` write in the first cycle after the core reset
     - The sample gets address 0 and is captured when ``CAPTURE_EN`` is 1. ``rwd_req_ready`` is 1 and the request
       is taken. It waits for the restarted writer, as for a request taken just after capture is enabled. The
       command acts normally.
     - ``reset`` (sample and request of word 0 in the first cycle, ``REPLAY`` written in the first register
       cycles after a second core reset)
   * - A ``COMMAND`` write during the core reset
     - Dropped, as under Operation.
     - ``reset``
   * - A core reset during a replay or a rewind stream
     - As under Resets of one domain and Rewind port.
     - ``reset``
   * - A read or a write in the first cycle after the register reset
     - The handshake is taken. A read returns the reset value, and a write takes effect as usual.
     - ``reset`` (``THRESHOLD`` read presented across the end of the reset, configuration written after it)
   * - A register reset while a write or a read has been taken but not answered
     - The transfer ends without a response, and every register takes its reset value.
     - None
   * - A core event while the register domain is in reset
     - Not recorded. The sticky bit stays 0 after the reset.
     - None

Scan
----

================  ===  ==========  =================================================================
Port              Dir  Clock       Description
================  ===  ==========  =================================================================
scan_en           in               Shift enable, 0 in functional mode
scan_mode         in               Test mode: bypasses the reset synchronizers, 0 in functional mode
scan_in[N-1:0]    in   both        Chain inputs
scan_out[N-1:0]   out  both        Chain outputs
================  ===  ==========  =================================================================

N is four times the partition's chain count plus two chains of the top level. Every chain holds at most 2,000 flops.
In shift mode both clocks run at 20 MHz with ``scan_en`` and ``scan_mode`` at 1.
