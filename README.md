# Niverville-SYNC correlator bank

The packet-detect front end of a sub-GHz receiver for meters and industrial sensors, in sky130hd at 75 MHz. It takes
8-bit soft frequency samples from the demodulator, keeps the last 8,192 of them in four SRAMs, and searches 24
hypotheses (4 symbol rates and deviations, each with 6 frequency-offset bins) for a programmable 16- to 32-symbol
sync word at every sample. The best hypothesis over threshold leaves on a lock output within 18 core cycles. The top
level `sync_bank` holds four instances of one hardened partition `correlator`, four SRAMs, and the history,
resampler, winner, rewind and register logic.

![Top level, placed](runs/sync_bank.png)

**Status: not signed off.** Both levels are synthesized, floorplanned, power-gridded and placed at 13.333 ns. Clock
trees, routing, GDS and the full sign-off runs are the next work. What is open is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60 | 13.333 ns, 0.4 ns uncertainty, 5% OCV | partition +0.58 ns, top -0.84 ns at placement | runs/README.rst, placement runs |
| Lock latency, pins to pins | at most 18 cycles | 15 (14 for a single resampled point) | bench `test=live`, commit 85bc087 |
| Full replay of 8,192 samples | at most 8,600 cycles | 8,540 | bench `test=workload`, commit 85bc087 |
| Partition utilisation | 50% | 49.7% at placement | placement run |
| Top utilisation | 46% | 46.3% at placement | placement run |
| Outline | 4:1 strip | 5,066.0 x 1,286.6 um (3.94:1) | placement run |
| Channels between partitions | at most 30 um | 20.24 um | floorplan check |
| Placed cells | about 70,000 | 72,578 (4 x 14,143 partition + 16,006 top), taps aside | placement runs |
| Scan chains | at most 2,000 flops | 1,665 a chain in the partition (4 chains), not yet stitched | trial synthesis |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured yet | |
| Hold at ff_n40C_1v95 | 50 ps uncertainty | not measured yet | |

## Using the repository

Tools needed on the machine: the sign-off command `signoff`, Yosys, OpenROAD with OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3 and GNU make, with the sky130A kit in `$PDK_ROOT` and the sky130hd platform files in
`$FLOW_HOME`.

The test command is `make ci`. It regenerates the bench cases from the reference model and compares them, runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the partition through global placement
with its constraint, macro and supply checks, runs `signoff run --early` on both levels, and holds the floorplans to
their targets. It ends with a line `ci: N passed, M failed`.

| Command | Result |
|---|---|
| `make BLOCK=correlator place` | partition through detailed placement in `build/correlator` |
| `make BLOCK=sync_bank place` | top through detailed placement, with the partition's views |
| `make cases` | bench cases in `tests/cases` from `model/make_cases.py` |
| `make check-floorplan BLOCK=...` | floorplan and scan targets on a placed database |

`build/` holds every generated file. Stages rerun when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/cases/` | Self-checking top-level bench and its generated cases |
| `model/` | Bit-accurate reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: shared procedures, stage scripts, and setup, floorplan, power grid, clock and ECO files per block |
| `signoff/` | Sign-off configurations and the specification's limits |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
