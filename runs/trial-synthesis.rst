Trial synthesis of the correlator partition
===========================================

We synthesized the partition at every accepted bin count to choose ``NUM_BINS``. Each run read the RTL with the
bin count set by ``chparam``, ran ``synth -flatten``, ``dfflibmap`` and ``abc`` against sky130_fd_sc_hd at
ss_100C_1v60, and counted with ``stat -liberty``. The script kept the kit's clock gate cell and left out the
``lpflow`` and ``probe`` cells, which abc otherwise picks as buffers.

========  ======  ==========  ===========  ==========  =========================
NUM_BINS  Cells   Flip-flops  Clock gates  Area (um2)  Flops a chain (chains)
========  ======  ==========  ===========  ==========  =========================
4         9,465   4,553       4            126,997     1,518 (3)
5         11,414  5,611       5            156,157     1,870 (3)
6         13,814  6,659       6            183,333     1,665 (4)
7         15,755  7,707       7            212,386     1,927 (4)
8         18,015  8,754       8            240,496     1,751 (5)
========  ======  ==========  ===========  ==========  =========================

Placement adds buffers, and the clock tree, scan and hold repair add more, so the placed count lies some hundreds of
cells above the synthesized one. Six bins gives about 14,000 cells before the tree, and seven about 16,000. We keep
the planned six bins, which come nearest 15,000 placed cells and leave each chain 335 flops below the limit of
2,000. Seven bins would load each of four chains with 1,927 flops.

With plain ``abc`` the offset-times-gain path of each bin came to 14.8 ns at six bins, because abc maps area-optimised
ripple adders and ignores the delay target. The configuration is static, but the path is timed like any other, so
the flow maps with a delay-driven script instead (see the placement records).
