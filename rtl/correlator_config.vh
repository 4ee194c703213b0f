// Correlator partition size, shared with the top level
`ifndef CORRELATOR_CONFIG_VH
`define CORRELATOR_CONFIG_VH

`define CORRELATOR_NUM_BINS 6
`define CORRELATOR_SCAN_CHAINS ((`CORRELATOR_NUM_BINS / 2) + 1)

`endif
