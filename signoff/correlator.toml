# Correlator partition, hardened once and placed four times.
include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"

# The flow's build folder; another can be named with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/correlator/1_synth.v"
odb = "$build/correlator/6_final.odb"
gds = "$build/correlator/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_shift.sdc"]

# The partition is tested where it stands, by the top's bench, which needs the SRAM's model.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# Partition bench at its own ports
[[extra_bench]]
top = "correlator_tb"
files = ["tb/correlator_tb.sv"]
inc = ["rtl"]
plusargs = ["+seed=1 +sync_len=15", "+seed=2 +sync_len=31", "+seed=3"]
timescale = "1ns/1ps"

# The partition's reset is synchronous, so scan_mode has no reset to bypass here. The port stays, so that
# every partition has the scan interface that the top's scan plan counts on.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's reset is synchronous and needs no scan bypass; the port completes the common scan interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# Partition port budgets, one set for all four placements.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Results: the top's longer result path, and hold past the clock for its later result registers.
[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
output_ns = [-0.20, 9.0]

# Scan pins in shift: the tester's 10 ns at the top's pins and up to 3.7 mm of the top's wiring.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
