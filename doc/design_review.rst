Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the
plan. They worked concrete cases through it and reported only faults they could show. A second reading of the plan
against the requirements added the cases S1 to S5. Every fault below changed the plan, and the change is in the
specification or the interface page. The last column names the bench run (``test=NAME``) or the flow run that covers
it.

=====  ========  =============================================  ==============================================  ==========================
Case   Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================
R1     high      A replay of 8,560 cycles at 4 Msps leaves 456  The replay catches up through the samples        test=replay
                 live samples unsearched, so a sync word        written since it started, and each island
                 ending just after a sniff wake-up is lost      continues on live samples with no restart
R2     medium    A one-cycle lock strobe on an odd core edge    Core events cross as toggles that never flip    test=live
                 is missed by ``reg_clk`` and no status or      in two consecutive core cycles, and set sticky
                 ``irq`` is set                                 bits
R3     medium    A rewind after a live lock asks for the word   The stream waits at the writer's word, the      test=live
                 still being packed, which an 11-bit address    pointers carry a lap bit, and a word is read
                 cannot tell from the oldest word               only from the cycle after its write
R4     medium    A replay after a short sniff sends words that  Replay min(FILL, 8,192) samples from the write  test=replay
                 were never written                             address minus that count
R5     medium    ``SYNC_LEN`` cannot hold L = 32 in five bits   The register holds L - 1, from 15 to 31, and    test=window
                                                                the bit order of the word is fixed
R6     high      The writer overruns a replay at one sample     The replay stops with ``REPLAY_OVERRUN`` and    test=overrun
                 per clock and sends new samples as history     every hypothesis restarts on live samples
R7     high      A replay or rewind just after a reset reads    As R4, and a rewind outside the held range      test=reset
                 unwritten or pre-reset words                   ends at once with ``rwd_err``
R8     high      A reset of one domain alone starts a replay    Reset states cross as levels, toggle receivers  test=reset
                 or changes configuration between clock edges   reload during either reset, and register flops
                                                                that feed the core reset synchronously
R9     high      A rewind stream never ends, so the next        ``rwd_req_len`` and ``rwd_last``, and a new     test=rewind
                 request deadlocks or loses words               request only after the last beat is taken
R10    medium    One sample per clock at step 0.96 overflows    On overflow the island restarts its stream and  test=overrun
                 the island queue and scores span the gap       counts, and the limit rate is specified
R11    high      Met5 fed at the strip's ends drops 2.4% at     Met5 over the partition row sized from the      top power grid run
                 mid-strip, over the top's 2% share             workload current, end feeds as sources
R12    high      The bus band under an SRAM row overflows       SRAMs in a 2 x 2 block east of the partition    top placement and
                                                                row, so no bus runs under them                  global route
R13    medium    The SRAM row does not fit the east half, and   2 x 2 block drawn from the LEF's pin faces,     floorplan check
                 its pin faces differ from the plan             bottom row mirrored
R14    medium    Four partition chains are too few at eight     The chain count follows ``NUM_BINS``, at most   floorplan check
                 bins                                           2,000 flops a chain
R15    medium    The locked cell ceilings are twice the         Not changed, because synthesis settings alone   trial synthesis record
                 estimates                                      move the count by half. ``NUM_BINS`` is set at
                                                                trial synthesis to come nearest 15,000 placed
                                                                cells a partition
S1     high      With L = 32 the phase before the true peak     A lock window of one symbol: every later        test=window
                 scores 192 and locks, and the true 224 one     result that beats the locked one strobes again
                 sample later is ignored                        with its fields
S2     high      Enabling the bank clears the history, so a     Separate ``CAPTURE_EN`` and ``SEARCH_EN``.      test=replay
                 replay after a sniff wake-up sends nothing     ``FILL`` clears only on core reset and when
                                                                capture starts
S3     medium    A live sample that reaches the islands in the  The replay bus marks the last sample, and each  test=replay
                 cycle the replay ends is dropped, or the       island keeps the newest four live samples and
                 island waits a whole lap                       continues from the one after the marked sample
S4     medium    A full replay starts in the writer's own slot  Lap bits on both pointers, and the replay's     test=replay
                 and a live sample completing that word         read of that slot goes before the pending
                 overwrites the oldest samples first            write
S5     medium    A rewind waiting at the writer blocks the      ``REWIND_ABORT`` command, and a wait with       test=rewind
                 port when samples stop, then mixes two         capture disabled ends the request, both with
                 packets                                        an ``rwd_err`` beat
=====  ========  =============================================  ==============================================  ==========================

Spare cell plan
---------------

The spare cell plan of release 1.3 had a review of its own, by a reviewer who had no part in it and read only the
requirements and the specification. It worked four fixes through the plan as the engineer making a metal-only ECO
would: a register added in the winner select, a compare changed in the rewind engine, an enable added in an island
and a fix inside one partition bin. The plan was changed for every finding marked fixed, and ``spare-check`` is the
own check that runs on each level's last database in ``make signoff``.

=====  ========  =============================================  ==============================================  ==========================
Case   Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================
E1     high      A pipeline stage on the locked result needs    The plan states the limit: a stage costs one    spare-check unit table
                 one flop a bit (32 or more), far more than     flop a bit, and one wider than the spare flops
                 the groups near the winner select hold         within reach is a base-layer change
E2     high      Making a 12-bit less-than a less-or-equal      The plan states the cost (about 2w cells for    spare-check unit table
                 needs about 24 cells, four groups or more      a w-bit compare) and the per-unit table gives
                                                                the groups and flops near each unit
E3     medium    The islands hold the mode, queue and restart   The islands are control units                   spare-check reach lines
                 control but had only the 400 um reach
E4     medium    Halving a control unit at the median leaves    The largest parts get groups until a stated     spare-check reach lines
                 parts under the 15% share, so a spread unit    share of the unit's cells lies within the
                 such as the history controller gets none       control reach, and placement fails otherwise
E5     medium    The lattice alone leaves cells beyond the      Cells still out of reach get groups of their    spare-check reach lines
                 reach at the core's edges and around the       own, placement fails on a miss, and
                 SRAMs, and nothing checked it                  spare-check measures every unit again
E6     medium    The reach counted only the spare's output;     The plan gives both legs: a ``_1`` driver over  none (a stated limit)
                 the leg from a ``_1`` driver on the existing   400 um takes 1.07 ns at 1.29 ns slew, so a fix
                 net costs more                                 with both legs at reach needs 1.8 ns of slack
E7     medium    Lattice groups near the register block took    Lattice groups' flops are on ``core_clk``;      spare-check group table
                 ``reg_clk``, which cannot make a core stage    only register block groups take ``reg_clk``
E8     medium    A compare ahead of the winner capture is on    The plan moves such a fix after the capture     flat-timing result margins
                 the result path from ``u_correlator_3``,       register, in the lock cycle
                 whose margin is a few tenths of a nanosecond
E9     none      A gate inside one bin's slicer lies within     None needed: the same edit serves all four      spare-check reach lines
                 200 um and crosses no pin                      placements
E10    low       The plan gave no count of groups and cells     The specification and the integration notes     spare-check group table
                                                                give them from the signed-off run
=====  ========  =============================================  ==============================================  ==========================
