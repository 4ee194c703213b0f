# Top clock trees (next stage of the flow)
# core_clk enters on the west edge and runs east along the band on a buffered trunk, with a tap for
# each partition and island and one for the SRAM block. The partitions' port registers, the top's
# stations and the SRAM clock pins are balanced on it; the SRAM clock pins are hung on the register
# tree after the build, since the tree builder otherwise clocks them early on a macro tree of their own.
# reg_clk stays in the west region and is balanced to the core taps there. After the trees the SDC is
# read again with clock_tree_built set.
