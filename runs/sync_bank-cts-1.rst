Top clock trunk and balance (runs sync_bank-cts-1 to -3)
=========================================================

What ran
--------

``make BLOCK=sync_bank cts`` with ``flow/sync_bank/clock.tcl``: a trunk of ``clkbuf_16`` stations along the middle
of the bus band (west region, one above each partition, the SRAM block's west mouth), a tap buffer at each station
whose registers get a tree of their own (``clock_tree_synthesis -clk_nets``), the partitions' clock pins driven from
the stations, the SRAM clock pins disconnected for the build and then given a leaf buffer each beside the nearest
register leaf, and rounds of ``clkbuf_8`` stages ahead of the early taps until all meet the latest mean arrival
at the slow corner. These development runs used partition views written from the partition's placed (run 1) and
clock-tree (runs 2 and 3) databases.

Run 1: the trunk was 1.7 ns a station
-------------------------------------

::

    clock: ss_100C_1v60 u_correlator_0/core_clk 3.073 ns
    clock: ss_100C_1v60 u_correlator_1/core_clk 4.765 ns
    clock: ss_100C_1v60 u_correlator_3/core_clk 8.239 ns

The partition's view from its placed database has no clock tree, so its clock pin carries every register's clock
pin (the Liberty gives the pin's whole net). Each station then drove about 1.4 pF. The top must take the views of
a partition that has its tree: the partition's views from ``4_cts`` give 0.058 pF at ``core_clk``.

Run 2: the taps met, the partitions did not
-------------------------------------------

With the partition's clock-tree views each station took 0.66 ns at the slow corner, and the taps came out within
0.14 ns of each other after three rounds (70, 9 and 2 stages). The partitions' registers lie a view latency
(``min_clock_tree_path`` and ``max_clock_tree_path`` of the view, 1.91 and 2.20 ns at ss) behind their pins, so
they arrived between 4.0 and 5.9 ns against the taps' 6.05 ns. Each partition pin now has a buffer of its own,
which the balance treats like a tap, at the pin's arrival plus the view's latency.

Run 3: everything within 0.11 ns
--------------------------------

::

    clock: balance round 0, target 5.925 ns, 86 delay stages added
    clock: balance round 1, target 5.896 ns, 14 delay stages added
    clock: balance round 2, target 5.928 ns, 1 delay stages added

==========================  ===============  ===============
Mean arrival                ss_100C_1v60     ff_n40C_1v95
==========================  ===============  ===============
Taps (6) and ``reg_clk``    5.847 - 5.958    2.112 - 2.185
Partitions' registers (4)   5.896 - 5.923    2.169 - 2.191
==========================  ===============  ===============

The cost is latency: the SRAM block's tap, at the end of six stations, sets the target of about 5.9 ns at the slow
corner, and every other branch is delayed to it (101 ``clkbuf_8`` stages). The tree with 5% OCV was then
repaired to -0.169 ns of setup at ss (the winner select's path, whose RTL fix was landing) and +0.113 ns of hold at
ff.

A later global route of this database stopped on a root net of a tap::

    [ERROR GRT-0183] Net clknet_0_clock_tap_u_correlator_1: heap underflow during 3D maze routing.

The tree is now built with ``-apply_ndr none``, as the closing notes advise for this error.
