# Niverville-SYNC correlator bank, top level: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 20000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Functional clocks: core 75 MHz, register clock divided by two and synchronous.
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# Scan shift at 20 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Sample input from the abutting demodulator.
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.3]

# Lock output to the abutting demodulator.
[[timing.port]]
name = "lock_*"
modes = ["func"]
output_ns = [0.0, 6.0]

# Rewind port: the packet handler's flops sit across that block.
[[timing.port]]
name = "rwd_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# Register interface from a distant fabric bridge, on reg_clk.
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 14.5]
output_ns = [0.0, 14.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 14.5]

# Tester timing in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Full replay of the 8,192-sample history, paced for the fastest hypothesis.
[[goal]]
figure = "bench_max_replay_cycles"
max = 8600

# Input pins to lock strobe, worst over every hypothesis.
[[goal]]
figure = "bench_max_lock_latency_cycles"
max = 18

# Outline at RTL freeze: 5,386.14 x 1,365.44 um, from 46% utilisation of cells, partitions and SRAMs.
[[goal]]
figure = "die_area_um2"
max = 7354452
