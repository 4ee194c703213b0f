# Correlator partition clock tree (next stage of the flow)
# The tree will be built from core_clk at the middle of the north edge. Its sinks are the six bins'
# clock gates (249 x 4 delay-line flops each) and about 700 free-running flops, with the port registers
# balanced for the port budgets. After the tree the SDC is read again with clock_tree_built set.
