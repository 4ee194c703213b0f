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
the logic behind it leaves reset at the second rising edge of its clock after the pin rises. The domain is in reset
from the pin falling until that edge. Either reset may be applied alone, at any time.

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
a lock window, whose base is that result's address. Each later result is placed by its distance d from the base,
counted upward modulo 8,192:

==============  ==========================================================================================
d               Outcome
==============  ==========================================================================================
0 to 8          In the window
8,189 to 8,191  In the window when its score is at or above ``THRESHOLD``, and the base moves back to its
                address; ignored otherwise
9 to 11         Ignored
12 to 8,188     The window closes and the search disarms
==============  ==========================================================================================

A result in the window that beats the locked one raises ``lock_valid`` again with its own fields. A result beats the
locked one when its score is higher, or the scores are equal and its address is earlier, or both of those are equal
and its hypothesis number is lower. The window spans one nominal symbol and the strobe's own sample.

Each island's queue delays its partition's results by 0 to 2 cycles, so results reach the winner select up to two
samples out of address order. The three samples before the base and the gap of three after the window cover this, so
the final lock of a window is the one that address order gives, and every window closes once the results have moved
past it. The results of one cycle raise at most one strobe, with the best of those in the window, each placed against
the window as it stood at the start of the cycle. When several of them move the base back, it moves to the earliest.
A cycle that closes the window still raises a strobe for a better result of the same cycle. In the cycle that opens a
window, the earliest result at or above ``THRESHOLD`` sets the base, the best result 0 to 8 samples after it raises
the strobe, and any result 12 to 8,188 samples after it closes the window at once. After the window closes no strobe
is raised until the search is armed again with the ``ARM`` command or by enabling the search.

Every strobe appears at most 18 core cycles after its completing sample was on ``smp_data``. The design gives 14 cycles,
15 for the second of two points that a resampler makes from one input, and up to 16 when points wait in the island's
queue, which happens at one sample per cycle with a step below 32,768. The bound holds outside a replay. A sync word
completed by a sample accepted while a replay runs is found when the replay sends that sample, before ``REPLAY_DONE``,
and one completed by a sample that waits in an island's hand-over buffer after the replay is found when the island
takes it. Such words therefore come later than 18 cycles, by up to the length of the replay.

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

``rwd_req_ready`` is 1 when no request is active and the core domain is out of reset. After a request it is 1 again
from the cycle after the edge at which the request's final beat is taken. An accepted request streams ``rwd_req_len`` +
1 words from word ``rwd_req_addr`` upward, modulo 2,048. The beat with the last word has ``rwd_last`` = 1 and
``rwd_err`` = 0. The next request is accepted only after that beat has been taken. Once ``rwd_valid`` is 1, the beat
and its fields stay until ``rwd_ready`` is 1. ``rwd_valid`` and ``rwd_req_ready`` are 0 during the core reset.

Word w is *held* when all four of its samples were captured since capture was last enabled and it has not been
overwritten. With W the word that the writer is filling (next captured sample's address divided by four), k the number
of its samples already written (0 to 3), and d = (W - w) mod 2,048, word w is held when d is at least 1 and 4d + k is at
most ``FILL``. When d is 0 the request points at the writer's word. If k is at most ``FILL``, so that every sample of
that word so far was captured, the stream waits until the word is complete and written to the history. A stream that
catches up with the writer also waits in this way.

A request ends early with one extra beat that has ``rwd_last`` = 1, ``rwd_err`` = 1 and ``rwd_data`` = 0, after the
words already delivered, and sets ``STATUS.REWIND_ERR``, when:

- its first word is neither held nor the writer's word when it is checked, or it is the writer's word but began before
  capture was last enabled (k greater than ``FILL``), so that it will never be held,
- its next word stops being held before it has been read, because the writer is overwriting it,
- it waits at the writer's word while capture is disabled,
- capture is enabled again while it is active, or
- the ``REWIND_ABORT`` command acts on it, which it does until the request's last word has been read.

The beat on the port is completed first, and words that have been read but not yet presented are dropped.

A request accepted at edge R has its first word checked in the cycle that starts at R, against W, k and ``FILL`` after
every sample accepted up to edge R-1. A word that has completed by then but is not yet written is waited for as the
writer's word and then delivered. A word is read only while it is held after every sample accepted before the cycle of
the read. The first sample of its next lap is therefore accepted no earlier than the edge that starts the read, and no
delivered word holds a sample that a newer one has replaced. A first word that the writer enters with the sample
accepted at R is held when checked but not when read, and the request ends with the ``rwd_err`` beat before any word.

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
h+1, and the new value and ``s_axi_bvalid`` both appear in cycle h+2. A read is answered in the cycle after its address
is taken. Address bits [1:0] are ignored. Writes to read-only registers have no effect. All ready and valid outputs and
``irq`` are 0 during the register reset, so no transfer is accepted while the logic behind the port is in reset.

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

``HYP_STEP`` writes outside 31,457 to 34,078 (0.96 to 1.04 of nominal) store the nearer limit. A write to ``HYP_STEP``
or ``SYNC_LEN`` with some bytes of ``s_axi_wstrb`` clear first merges the strobed bytes into the stored value, and the
limit applies to the merged value. The step is the distance between resampled points in input samples, as 32,768 times
the nominal rate divided by the hypothesis rate.

``THRESHOLD``, ``SYNC_WORD``, ``SYNC_LEN``, ``HYP_STEP`` and ``HYP_SLICE`` are configuration. Writes to them while
``SEARCH_EN`` is 1 are ignored, so the search always runs on one configuration. They can be changed at any time while
the search is off, whether capture runs or not.

``FILL``, ``WRITE_ADDR``, the lock registers, ``OVERFLOWS`` and the read-only bits of ``STATUS`` are read directly from
the core domain. ``CORE_RESET`` is 1 while the core domain is in reset, and the core-domain registers then read their
reset values. A read whose address is taken at the edge at which the core reset begins can return each bit of these
registers at its old or at its reset value. The next read returns the reset values.

Operation
---------

Setting ``CAPTURE_EN`` or ``SEARCH_EN`` below means a ``CTRL`` write that changes the bit from 0 to 1. Writing 1 to a
bit that is already 1 changes nothing.

Capture. Setting ``CAPTURE_EN`` clears ``FILL`` and writes every later accepted sample into the history. ``FILL``
counts the samples written and stops at 8,192. Clearing ``CAPTURE_EN`` stops writing and keeps the history and
``FILL``. The held samples are then the ``FILL`` samples before the last one captured, while ``WRITE_ADDR`` keeps
counting accepted samples. The history can be captured while the search is off, which is how the receiver sniffs.
Setting ``CAPTURE_EN`` again discards the history.

Search. Setting ``SEARCH_EN`` arms the search and starts every hypothesis on the live samples. A score is produced only
once a hypothesis has seen 8(L-1)+1 resampled points since it started, so no score spans a start. Results of a stopped
search that are still in the partitions when the search is set again never raise a strobe (see Conflicts and ordering,
Commands). Clearing ``SEARCH_EN`` stops the search, cancels a running replay and disarms.

Commands. ``ARM`` arms the search again after a lock window has closed, and starts no window by itself. ``REPLAY``
starts a replay while the search is on. ``REWIND_ABORT`` ends the active rewind request early, as described under
Rewind port. The cases in which a command is ignored or dropped are given under Conflicts and ordering.

Replay. A replay sends the N = min(``FILL``, 8,192) held samples, oldest first, to every hypothesis at full clock rate,
paced so that the hypothesis with the smallest step receives at most one point per cycle. Every hypothesis restarts on
the first replayed sample. Samples that arrive during the replay are captured as usual, and the replay continues through
them until it has sent the newest sample. Each hypothesis then continues on the live samples from the next address,
without a restart, so a sync word that straddles the end of the replay is still found. A hypothesis that is still a few
samples behind the live input at that point catches up as fast as its queue drains, so it never overflows at a live rate
that it accepts outside a replay. ``REPLAY_DONE`` is set when the newest sample has been sent. With N = 0 it is set at
once. A full replay of 8,192 samples with no live input takes at most 8,600 cycles with every step at 31,457. Live
samples that arrive during the replay lengthen it by the time needed to send them as well.

If the writer overwrites a history word that the replay has not yet read, which needs a live rate above the replay
rate, the replay stops, ``REPLAY_OVERRUN`` is set, and every hypothesis restarts on the live samples. Re-enabling
capture during a replay ends it in the same way, because it discards the history.

Overflow. Each hypothesis has a queue in which two resampled points can wait besides the one that leaves in the cycle. A
cycle that brings two points while two wait overflows the queue. At a live rate of one sample per cycle a step below
32,768 gives more points than the partition accepts. When the queue would overflow, the hypothesis drops its stream,
adds one to its ``OVERFLOWS`` count, sets ``STATUS.OVERFLOW`` and restarts from its next input sample. At the
demodulator's 4 Msps this never happens, during a replay the pacing prevents it, and after a replay the hypotheses catch
up no faster than their queues drain. With a step of s, an input rate at or below s / 32,768 samples per cycle never
overflows.

Interrupt. ``irq`` is 1 while any bit of ``STATUS[4:0] & IRQ_ENABLE[4:0]`` is 1. Events from the core domain set the
sticky bits whatever the phase of ``reg_clk``, so a one-cycle core event is never lost while the register domain runs.
This holds up to a core reset. An event from a core cycle that ends before ``core_rst_n`` falls sets its bit at the next
``reg_clk`` edge, even when that edge lies in the reset. An event from the cycle in which ``core_rst_n`` falls is lost
(for a lock, the strobe that the reset cuts short).

Resets of one domain
--------------------

A core reset alone returns the core domain to its reset state: addresses restart at 0, ``FILL`` is 0, the lock outputs
are 0 and the search is disarmed. The registers and the sticky status bits keep their values, and an event from a core
cycle that ended before the reset began still sets its bit (see Interrupt). When the reset ends with ``SEARCH_EN`` still
1, the search starts and arms as if it had just been enabled, and with ``CAPTURE_EN`` still 1 capture restarts with
``FILL`` at 0.

A register reset alone returns every register to its reset value, so capture and search stop. The core keeps its
history, ``FILL``, addresses and lock fields. The sticky status bits and ``irq`` are cleared, and a core event is
recorded again only from the core cycle that ends after the ``reg_clk`` edge at which the register domain leaves reset.
No reset of either domain ever issues a command or sets a sticky bit, whatever the phase of its pin against either
clock.

Conflicts and ordering
----------------------

Two requests can meet on one address or resource, such as a port of a history SRAM, the rewind engine, a register or
a sticky status bit. The tables below give what the bank does in each such case, or say that the order is free. A rule
that belongs to normal operation is stated in its own section above, and its row here only points to it.

Times are counted in core edges. A register write takes effect at core edge E, the rising edge of ``reg_clk`` that ends
cycle h+1 (see Register port), and E+1, E+2 and so on are the core edges after it. A is the core edge at which a sample
is accepted. The core acts on an ``ARM`` command in the core cycle that starts at E+1, and on ``REPLAY`` and
``REWIND_ABORT`` in the cycle that starts at E+2. The search is armed from the end of the cycle that starts at E+1, so a
result of that cycle does not see it, and the first strobe that the ``ARM`` allows is in the cycle that starts at E+3. A
command *meets* a core event when both fall in that cycle.

The last column gives the testbench run (``test=NAME``) that covers the rule, with the check that fails on any other
outcome. A case that a run reaches without such a check is marked as exercised but not checked.

History and memory ports
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Testbench
   * - A ``CTRL`` write meets samples at the input
     - Capture follows ``CAPTURE_EN`` from the sample accepted at E. When capture is enabled, that sample is the first
       one captured and ``FILL`` counts from it. When it is disabled, the sample accepted at E-1 is the last one
       captured. When ``SEARCH_EN`` is set, the search starts on the sample accepted at E+1. When it is cleared, the
       islands drop every point they hold at E+1, so the last sample searched was accepted at E-2 at the latest, and
       an overflow of a later sample is not counted.
     - Not covered. The testbench leaves a quiet gap after every ``CTRL`` write.
   * - The writer's port-0 write meets a replay read of the same word
     - The replay never reads the writer's word, or a word that waits for its write, from the SRAM. It takes the word
       from the history controller's registers, so samples not yet written are sent as well.
     - Covered by ``test=replay``: every replay ends on the writer's word, and the hand-over checks ("sniff, wake-up
       and hand-over" and the sweep of live input around the replay's end) fail on a wrong sample.
   * - The writer's port-0 write meets a replay read of the same SRAM slot, whose word of the previous lap the replay
       still needs
     - When the replay asks for that word in the cycle of the write, it reads first and the write waits one cycle, so
       ``REPLAY_OVERRUN`` stays 0. This happens when a full history is replayed while samples arrive. The delayed
       write makes ``FILL``, and a rewind stream that waits at that word, one cycle later.
     - Exercised in ``test=overrun`` (full history, one sample per clock), but that run also passes when the write
       goes first, so it is not checked. ``test=replay`` does not reach it, because its replay has read that slot
       before the live sample completes the word.
   * - The writer's port-0 write meets a replay read of another slot
     - The write goes first and the read waits one cycle. The replayed samples are the same in either order.
     - The samples are covered by ``test=replay``: the check "replay from place P, REPLAY written D cycles into live
       input" fails. The order is not checked.
   * - Live input overwrites a word that the replay has not read
     - The overrun of the Replay paragraph. ``REPLAY_DONE`` is not set.
     - Covered by ``test=overrun``: the checks "replay overrun" (``STATUS``) and "live search after the overrun" fail.
       ``REPLAY_DONE`` is not checked there.
   * - A ``CTRL`` write sets ``CAPTURE_EN`` during a replay
     - The replay ends as given under Replay.
     - Covered by ``test=replay``: the check "capture enabled again during a replay" (``STATUS`` and ``FILL``) fails.
   * - A ``CTRL`` write clears ``SEARCH_EN`` during a replay
     - The replay is cancelled without ``REPLAY_DONE`` (see Search). A write that also sets ``CAPTURE_EN`` cancels
       it in the same way, without ``REPLAY_OVERRUN``.
     - Covered by ``test=replay``: the checks "search cleared during a replay" and "cancelled replay" fail.
   * - A ``CTRL`` write clears ``CAPTURE_EN`` during a replay
     - The writer stops. The replay ends normally, with ``REPLAY_DONE``, once it has sent the last captured sample.
     - Not covered. ``test=replay`` clears capture for a moment during a replay, but only checks the outcome of
       setting it again.
   * - ``REPLAY`` meets live samples, up to one per cycle
     - N counts the samples captured up to and including the one accepted at E, so at a full history the replay
       starts from the oldest sample held at that point. Later samples are sent as the replay continues (see Replay).
       Whether a live sample accepted up to E+10 is still searched live, before the replay's first sample reaches the
       islands, is free. Later ones are searched only in the replay.
     - The continuation is covered by ``test=replay`` (window checks of the hand-over sweep and of the replay started
       at eight places with four delays). Its full-history rounds accept a window one sample later as well, so the
       point at which N is taken is exercised but not checked.
   * - Live samples arrive while a hypothesis catches up after a replay
     - The hypothesis takes its buffered samples as fast as its queue drains and queues new live samples behind them,
       without a restart, so a live rate up to s / 32,768 overflows neither during nor after the hand-over (see
       Replay and Overflow). A word completed by a buffered sample locks when the hypothesis takes that sample.
     - Covered by ``test=replay`` after a normal end: the checks "hand-over round R" (``OVERFLOWS`` unchanged,
       ``STATUS``, and the final lock of a word sent from ``REPLAY_DONE`` on) fail, with live samples in 15 of every 16
       cycles and in 23 of every 24 at every step 31,457, and one in three cycles at mixed steps. After an overrun the
       catch-up runs in ``test=overrun``, at one sample per clock only, so it is exercised but not checked near the
       step's rate.
   * - A rewind read on port 1 meets the writer on the same word
     - A word is never read in the cycle of its write. The stream reads the writer's word at the earliest two cycles
       after the write, and presents its beat at the earliest at edge A+8, where A accepted the word's last sample
       (A+9 when a replay delays the write). A word stops being held when the writer enters it, one edge before the
       first sample of its new lap can be accepted, and the stream then ends with the ``rwd_err`` beat (see Rewind
       port).
     - The order is covered by ``test=rewind`` and ``test=live``: the data check "rewind word W reads X, expected Y"
       fails on a word read before its write. The timing is exercised but not checked, since the testbench only fails
       a beat presented at or before edge A. The overwrite is covered by ``test=rewind`` ("overwritten request").
   * - A request or stream meets the samples that start the next lap of its word (full history)
     - Let A accept the last sample of word W. A request for W+1 accepted at A-1 or earlier reads W+1 at once and
       delivers its previous lap. One accepted at A is checked with W+1 held but cannot read it before the writer
       enters it, and ends with the ``rwd_err`` beat before any word. One accepted at A+1 or later finds W+1 as the
       writer's word, waits for it and delivers its new samples. A stream held up until the writer enters its next
       word ends with the ``rwd_err`` beat. No delivered word holds a replaced sample.
     - Covered by ``test=rewind`` at a full history and one sample per clock: the check "request for W+1 taken at
       A+N" fails on any word other than W+1's new samples or the ``rwd_err`` beat (requests at A to A+5, streams
       from W or W-1 taken at A-4 to A+3).
   * - A replay read on port 0 and a rewind read on port 1 address one word in one cycle
     - Both return the stored word. The order is free.
     - Not covered. ``test=reset`` runs a replay and a rewind stream at once, on other words.
   * - A rewind request meets a ``CTRL`` write that sets ``CAPTURE_EN``
     - A request that streams or waits at edge E+1 ends with the ``rwd_err`` beat. A request is checked in the cycle
       that starts at its acceptance edge, so one accepted at E has been checked against the writer from before the
       restart by E+1 and ends in the same way. One accepted at E+1 to E+3 waits until E+4 and is then checked
       against the restarted writer, so it also ends with the ``rwd_err`` beat unless its first word is the writer's
       new word with k at most ``FILL``. The check waits that long because a word completed by the sample accepted at
       E shows as written only once its write has issued. A word whose first samples came before E is never held,
       so a request for it ends with the ``rwd_err`` beat, whether it is accepted before or after the word completes.
     - Covered by ``test=rewind``: the checks "capture enabled again during a request" (a streaming request), "old
       words requested at E+N with sample K of a word at E" (requests taken from E to E+7, with each of the four
       samples of a word accepted at E) and "word with P samples before capture, request at E+N" (positions 1 to 3,
       capture cleared by ``CTRL`` or by a register reset, several spacings, requests from E-1) fail.
   * - A ``CTRL`` write clears ``CAPTURE_EN`` while a stream waits at the writer's word
     - A word completed by the samples accepted up to E-1 is still delivered. A stream that still waits at the
       writer's word in the cycle that starts at E+4 ends with the ``rwd_err`` beat.
     - Not covered. ``test=rewind`` only sends requests after capture has been disabled ("writer's word with capture
       off").

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Testbench
   * - ``REPLAY`` while a replay runs, including the cycle in which it ends or stops
     - Ignored. ``REPLAY`` in any later cycle starts a replay.
     - Not covered.
   * - ``REPLAY`` while the search is off
     - Ignored, and ``REPLAY_DONE`` stays 0.
     - Covered by ``test=axi``: the check "ignored commands" (``STATUS`` reads 0) fails.
   * - ``REPLAY`` while a rewind stream runs, or a request accepted while a replay runs
     - The two are independent and the order is free. Neither changes the other's words. The only coupling is the
       delayed port-0 write under History and memory ports.
     - Covered by ``test=reset``: the checks "rewind after the register reset" (data) and "replay after the register
       reset" (window) fail.
   * - ``REWIND_ABORT`` while no request is active
     - Ignored, also while a replay runs, which goes on.
     - Covered by ``test=axi`` with no replay: the check "ignored commands" fails. Not covered with a replay.
   * - ``REWIND_ABORT`` while a request is checked, waits or streams
     - The early end of the Rewind port section. The beat on the port in the cycle that starts at E+3 is completed,
       and the ``rwd_err`` beat follows it.
     - Covered by ``test=rewind`` (abort while waiting at the writer after one word): the checks "abort at the
       writer" and "abort after N words, 1 expected" fail.
   * - ``REWIND_ABORT`` acts in the cycle that ends with a request's handshake
     - Ignored, and the request runs normally.
     - Not covered.
   * - ``REWIND_ABORT`` meets the end of a stream
     - The abort acts only while the request is checked or still has words to read on port 1. Once its last word has
       been read, the abort is ignored and the request ends normally with its last beat. A beat with ``rwd_last`` = 1
       and ``rwd_err`` = 0 is therefore never followed by an ``rwd_err`` beat, and ``rwd_req_ready`` rises only once
       the request's one final beat has been taken.
     - Covered by ``test=rewind``, which sweeps the abort cycle by cycle across requests of two and four words,
       with ``rwd_ready`` at 1 or held at 0 for ten cycles after acceptance: the checks "abort N cycles into a
       request of W words: a beat followed the last beat" and "rwd_req_ready high before the last beat of a
       request was taken" fail.
   * - ``REWIND_ABORT`` after the request has failed
     - Ignored. Exactly one ``rwd_err`` beat is sent.
     - Not covered.
   * - ``ARM`` while the search is off, while armed with no window open, while a window is open, or in the cycle in
       which a result closes the window
     - Ignored in every case. A window that closes in that cycle still counts as open, so the search stays disarmed
       until the next ``ARM``. After the close, ``ARM`` arms the search (see Commands).
     - Re-arming is covered by ``test=live``, ``test=window`` and ``test=replay``: the check "ARM did not arm" fails.
       ``test=window`` also replays a frozen history with live addresses 100 to 8,000 samples after its lock, where
       the checks "the window is still open" and "ARM did not arm" fail. The ignored cases are not covered, because
       every ``ARM`` in the testbench follows a closed window.
   * - Clearing ``SEARCH_EN`` meets a result at the winner select
     - A strobe can still appear in the cycle that starts at E+1. None appears after it.
     - Not covered.
   * - A ``CTRL`` write sets ``SEARCH_EN`` while results of points taken before the last clear are still in the
       partitions
     - The search arms at once, but no result is taken in the cycles that start at E+1 to E+6, so the earliest strobe
       is in the cycle that starts at E+8. The last result of a search cleared at an edge C reaches the winner select
       in the cycle that starts at C+10, and the search can be set again at C+4 at the earliest (C+6 after a register
       reset), so no such result raises a strobe. The first result of the restarted search, or of a replay started
       just after it, follows at least 8(L-1)+1 points later.
     - Covered by ``test=window``: the checks "search cleared at E and set at E+N: lock strobe in cycle E+M, before
       the restarted search has seen 121 points" and "which the stopped search took" fail (sets at E+4, E+8 and E+12,
       configuration writes between, ``REPLAY`` after the rise, and queues two points deep).
   * - One ``COMMAND`` write with several bits set
     - Each command acts as if it had been written alone, so ``ARM`` acts one cycle ahead of the others.
     - Not covered. ``test=axi`` and ``test=reset`` write several bits only where every command is ignored or dropped.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Testbench
   * - A read and a write of one register close together
     - A read whose address is taken in cycle h+1 or earlier returns the value from before the write, and a read
       taken later returns the new value.
     - Covered by ``test=axi``: the checks "same-edge read returned X" and "read taken N cycles after the write
       returned X" fail.
   * - A second write while a response waits for ``s_axi_bready``
     - The second write is taken and waits. It takes effect at the end of the cycle after the first response has
       been taken, and its own response follows in the next cycle.
     - Covered by ``test=axi``: the checks "THRESHOLD X while the first response waits", "N responses for two writes"
       and "second write" fail.
   * - A write of 1 to a sticky ``STATUS`` bit takes effect at the same ``reg_clk`` edge at which a core event sets
       that bit
     - The bit stays set, so the event is not lost, and ``irq`` follows the bit. A bit set at an earlier edge is
       cleared by the write.
     - Not covered. No run clears a bit while its event arrives.
   * - A ``STATUS`` read meets a core event
     - A read whose address is taken at the edge that sets the bit returns it clear. The next read returns it set.
     - Not covered.
   * - A read of a core-domain register meets a change in the core
     - The read returns the value of the core cycle that ends at the edge where its address is taken. For example, a
       sample accepted at A is in ``WRITE_ADDR`` for a read taken at A+3 or later, and in ``FILL`` from A+3, or from
       A+4 when it completes a word (A+5 when a replay delays that word's write).
     - Not covered. The testbench reads ``FILL`` and ``WRITE_ADDR`` after a quiet gap, or checks a range.
   * - A write to ``OVERFLOWS`` meets an overflow
     - The counts are read-only and kept in the core domain, so no register write reaches them. Only a core reset
       clears them.
     - Not covered. No run writes ``OVERFLOWS``.

Resets
~~~~~~

X is the core edge at which the core domain leaves reset, and R the ``reg_clk`` edge at which the register domain
leaves reset. The first cycle after a reset is the cycle that starts at X or R, and an input presented in it is taken
at the edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Testbench
   * - A core reset meets a replay, a rewind stream or a command
     - The replay stops with neither ``REPLAY_DONE`` nor ``REPLAY_OVERRUN``. The stream ends at once with no further
       beat, and no request is accepted during the reset. A command that has not acted when the reset begins is lost.
     - Covered by ``test=reset``: the checks "rewind port active during the core reset", "rewind beat without an
       active request" and "after the core reset, with a command written during it" fail.
   * - A ``COMMAND`` write meets the core reset
     - A command whose write takes effect at or before X is dropped. One that takes effect after X acts normally.
     - Covered by ``test=reset`` for a command written well inside the reset ("after the core reset, with a command
       written during it") and for ``REPLAY`` written in the first register cycles after a core reset ("replay in the
       first cycles after the core reset"). The edge X itself is not covered.
   * - A sample in the first cycle after a core reset alone
     - It is accepted at X+1 as the first sample after the reset, and is captured when ``CAPTURE_EN`` is 1.
     - Covered by ``test=reset``: the checks "live search after the core reset", "rewind of word 0 after the core
       reset" and "fill after the core reset" fail.
   * - A rewind request in the first cycle after a core reset alone
     - ``rwd_req_ready`` is already 1, so the request is accepted at X+1. It waits for the restarted writer, as a
       request just after capture is enabled does, and is then checked as usual. With ``CAPTURE_EN`` at 1, a request
       for word 0 waits as the writer's word and is delivered.
     - Exercised by ``test=reset`` (request of word 0), whose data check covers the words. Acceptance in the first
       cycle is not checked, because the testbench waits for ``rwd_req_ready``.
   * - A register access in the first cycle after a register reset alone
     - The handshake is taken at R+1. A read returns the reset value, and a write takes effect at R+2 as usual.
     - Covered by ``test=reset`` for the value read ("THRESHOLD X after the register reset") and for the write (the
       read-back of the configuration after the second register reset). The handshake at R+1 is exercised but not
       checked.
   * - A register reset meets a transfer that has been taken but not answered
     - The transfer ends without a response, a write is not applied, and every register takes its reset value.
     - Not covered.
   * - A register reset meets a rewind stream or a replay
     - The stream goes on, with capture now disabled. Clearing ``SEARCH_EN`` cancels the replay without
       ``REPLAY_DONE``.
     - The stream is covered by ``test=reset``: the check "rewind through the register reset" fails. The replay is
       not covered.
   * - A core event while the register domain is in reset
     - Not recorded. An event from a core cycle that ends at R or earlier is lost, and one from a cycle that ends at
       R+1 or later sets its bit.
     - Not covered. No event falls in a register reset in any run.
   * - A core event meets the start of a core reset alone
     - An event from a core cycle that ends before ``core_rst_n`` falls sets its bit at the next ``reg_clk`` edge,
       which can lie in the reset, and ``irq`` follows. An event from the cycle in which ``core_rst_n`` falls is
       lost. When the pin falls at the edge that ends the event's cycle, either outcome can occur.
     - Covered by ``test=reset``: the check "core reset falling N ns after the edge that ends a lock strobe: LOCK not
       recorded" fails (0.5 to 26.5 ns, strobes on both ``reg_clk`` phases). Events cut short by the reset are not
       covered.
   * - A reset of either domain meets the crossings between the domains
     - No command is issued and no sticky bit is set by the reset, whatever the phase of its pin (see Resets of one
       domain). A core reset leaves the event crossing as it is, and a register reset clears both of its ends.
     - The core reset is exercised by ``test=reset``: the check "core reset alone, falling N ns after a reg_clk edge"
       fails on a sticky bit or ``irq`` (every 0.5 ns of a ``reg_clk`` period). The simulation has no wire delay, so
       it cannot show a race between two paths of one reset, and this check also passes on the RTL before the event
       toggles lost their core reset.
   * - Both resets, with both pins rising together
     - The core domain leaves reset one or two core cycles before the register domain (R is X+1 or X+2). Each
       domain's first cycle then acts as after its own reset, with ``CTRL`` at 0. A sample is accepted but not
       captured, a rewind request is accepted at X+1 and ends with the ``rwd_err`` beat, and ``STATUS.REWIND_ERR`` is
       set because its event comes from the core cycle that ends at X+3 or later, after R.
     - Not covered. Every run starts with both resets but releases the register reset first, with no access in the
       first cycles.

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
