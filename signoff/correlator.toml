# Correlator partition, hardened once and placed four times.
include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"

[files]
synth = "build/correlator/1_synth.v"
odb = "build/correlator/6_final.odb"
gds = "build/correlator/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_shift.sdc"]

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

# Tester timing in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
