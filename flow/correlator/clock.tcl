# Correlator partition clock tree
# core_clk enters at the middle of the north edge. Its sinks are the six bins' clock gates, each with
# 996 delay-line flops below it, and about 700 free-running flops, which hold the port registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
