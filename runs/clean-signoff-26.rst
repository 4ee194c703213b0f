clean-signoff-26: the clock tree's lone sinks and reg_clk's tap
================================================================

Runs on the machine of clean-signoff-25, after that run's misses (``rwd_req_ready`` setup, ``core_clk`` port skew,
clock slew at tt) had been read on its own databases. Each run had its own worktree and a ``build`` link inside it,
with the default ``BUILD_ROOT``, so that the partition's sign-off report names its GDS (``runs/clean-signoff-25.rst``).

====================  ========  =======  ===================================================================
Run                   Commit    Threads  Result
====================  ========  =======  ===================================================================
clean-signoff-26      7336f01   8        partition and top through placement, to read the lone-sink rule
clean-signoff-26 (b)  88abc11   8        ``make signoff`` on (a)'s build: the partition signed off, the top
                                         failed port skew of both clocks and clock slew at tt
clean-signoff-26 (c)  694c18f   8        the top again from its clock tree; cut off in its first stages when
                                         the machine was shut down, with no result
====================  ========  =======  ===================================================================

The build folders of these runs were lost with that machine. The figures below are those read off the runs' reports
and logs while they ran; the record of the clean run that followed is ``runs/clean-signoff-27.rst``.

What the commits changed
------------------------

- 7336f01: a register or latch further than 250 um from every other sink of its tap (its spare group aside) leaves
  the tap before the tree is built and gets a chain of ``clkbuf_8`` afterwards. In clean-signoff-25 the tree builder
  had stretched two leaves of the ``u_correlator_0`` tap 1,188 and 879 um to a spare group in the channel west of
  the partition, and the ECO's splits of those leaves and the levels above them delayed the tap's registers, the core
  reset synchronizer among them, by 0.585 ns. On that run's placement the spare groups 31, 32, 18 and 26 and
  ``scan_lockup_1`` became lone sinks, and no net of the tree spanned over 1,200 um (1,193 um at most). The same
  commit stops the ECO from splitting a net in the round in which its far-sink rule moved pins off it; in
  clean-signoff-25 that combination hung 877 um of wire on ``reg_clk``'s ``clknet_1_1_0`` (457 ps at tt).
- 88abc11: ``reg_clk``'s registers hang on a ``clkbuf_16`` tap behind the entry buffer, so that the tree builder
  moves the tap and the entry buffer stays beside its pin (in clean-signoff-25 the builder had moved the entry buffer
  950 um, and the port net read 1.488 ns of slew at ss). Flat timing writes the worst path of each check, mode and
  corner beside its log.

Sign-off of (b)
---------------

The partition passed (28 checks; setup +0.527 ns, hold +0.112 ns, 24.936 mW). The top's global route read
-0.395 ns at ss. Its ECO rounds, routed:

=====  ================================================
Round  Result
=====  ================================================
1      setup +0.056 ns, hold +0.168 ns
2      setup +0.136 ns, hold +0.169 ns
3      setup +0.162 ns, hold +0.169 ns
4      no repair needed
=====  ================================================

The top failed sign-off on three clock items; ``slack`` and ``lvs`` failed only on the pending rows of
clean-signoff-25, whose items now passed (``rwd_req_ready`` met setup, and the partition's GDS was signed off):

- ``core_clk`` port skew: the flops of spare group 32, on their chain, came 1.92 ns after the port registers' mean
  at ss. Every scan flop is a port register through ``scan_en``, so the spare flops count, and the chains of 7336f01
  hung on the nearest leaf buffer without a balance.
- ``reg_clk`` port skew: spare group 03's flops, 0.851 ns against 0.8.
- Clock slew at tt: 152.58 ps at ``u_input_station/_094_/CLK``. The leaf above it, ``clknet_4_4``, also drove a
  chain's first buffer, so the ECO took it for an inner net of the tree and did not judge its slew as a leaf's.

Commit 694c18f starts each chain beside the station's trunk buffer (for ``reg_clk`` beside the entry buffer), ahead
of the tap, and brings its sinks to the registers' arrival with the balance's delay stages at its head. On
clean-signoff-25's placement the five chains then ended at 6.48 to 6.63 ns at ss, the taps at 6.5 to 6.7 ns. No
leaf of the tree drives a chain. (b)'s DRC, level and own checks had not ended when (c) began; their results were not
read.
