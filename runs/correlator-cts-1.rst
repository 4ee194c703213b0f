Correlator clock tree (run correlator-cts-1)
============================================

What ran
--------

``make BLOCK=correlator cts``: ``clock_tree_synthesis`` with ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` and a
``clkbuf_16`` root, then the SDC read again with ``clock_tree_built`` set, and ``repair_timing`` for setup and hold
in one session with ss_100C_1v60 (calibre max RC) and ff_n40C_1v95 (calibre min RC), setup margin 0.10 ns and hold
margin 0.12 ns, then detailed placement.

The tree builder found the six delay-line gates and the free-running flops::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 683 sinks.
    [INFO CTS-0010]  Clock net "g_bin\[5\].u_bin.u_delay_line.line_clk" has 996 sinks.

Diagnosis
---------

``report_clock_latency`` first showed 0.850 to 2.860 ns, a skew of 2.0 ns, which looked as if the gated branches
were not balanced against the free ones. The two ends come from different corners (the earliest register at the
fast corner, the latest at the slow one). Measured a corner at a time, with the same arrival that the SDC's
``at_mean_arrival`` uses, the tree is balanced, so no change to the tree was made. The flow now reports arrivals a
corner at a time (``report_clock_arrivals``) instead::

    correlator core_clk ss_100C_1v60: 6659 registers, mean 2.573 ns, earliest 2.439, latest 2.724
    correlator core_clk ff_n40C_1v95: 6659 registers, mean 0.948 ns, earliest 0.895, latest 1.022

Hold repair at the fast corner added 786 buffers (3.1% of the area), nearly all on scan paths between neighbouring
flops of different leaf buffers::

    [INFO RSZ-0046] Found 789 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 786 hold buffers.

================================  ===========  ===========
Figure                            3_place      4_cts
================================  ===========  ===========
Cells                             14,308       16,208
Utilisation                       50.0%        56.1%
Setup WNS, ss (estimate)          +0.528 ns    +0.085 ns
Hold WNS, ff (estimate)           (ideal)      +0.107 ns
================================  ===========  ===========

The worst setup path runs in a bin's slicer, from the sample-times-gain register (``sample_gain``) through the offset
subtraction and the clamp to the delay line's first entry, a ripple of seven ``maj3`` stages.
