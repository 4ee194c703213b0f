# Niverville-SYNC correlator bank

The packet-detect front end of a sub-GHz receiver for meters and industrial sensors, in sky130hd at 75 MHz. It takes
8-bit soft frequency samples from the demodulator, keeps the last 8,192 of them in four SRAMs, and searches 24
hypotheses (4 symbol rates and deviations, each with 6 frequency-offset bins) for a programmable 16- to 32-symbol
sync word at every sample. The best hypothesis over threshold leaves on a lock output within 18 core cycles. The top
level `sync_bank` holds four instances of one hardened partition `correlator`, four SRAMs, and the history,
resampler, winner, rewind and register logic.

![Top level after the clock tree: partitions on the south edge, the SRAM block to the east](runs/sync_bank.png)

**Status: not signed off.** The partition is routed to GDS at 13.333 ns. Its first full sign-off run passed every
check but drc (three `npc.2` markers), including timing at every corner and mode, routing, antenna, LVS, power, IR
drop, bench and gate-level simulation. The final stage now clears those markers, and drc passes on the fixed layout
(run correlator-final-1), but the run on that layout could not build the bench, so a full run is still owed. The top level is routed (run sync_bank-route-1): zero router violations, and on the flow's own extracted
timing setup -0.545 ns at ss and hold -1.408 ns at ss and -0.529 ns at ff, which are not yet diagnosed. Its GDS and
first full sign-off run are the next work. Nothing at the top level has
had a sign-off run beyond the function checks and the early constraint runs. Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | setup +0.554 ns, extracted | correlator-route-5 |
| Hold, partition | 50 ps uncertainty at ff_n40C_1v95 | +0.097 ns, extracted | correlator-route-5 |
| Core clock, top | as the partition | setup -0.545 ns, flow's extracted timing | sync_bank-route-1 |
| Hold, top | as the partition | -1.408 ns at ss, -0.529 ns at ff, flow's extracted timing | sync_bank-route-1 |
| Lock latency, pins to pins | at most 18 cycles | 15 (14 for a single resampled point) | bench `test=live`, commit 1737b87 |
| Full replay of 8,192 samples | at most 8,600 cycles | 8,540 | bench `test=workload`, commit 1737b87 |
| Partition utilisation | 50% at the start | 49.3% at floorplan, 56.2% routed | correlator-route-5 |
| Top utilisation | 46% at the start | 46.1% at floorplan | top run of 2026-12-21 |
| Outline | 4:1 strip | top 5,066 x 1,287 um; partition 771.9 x 633.8 um | floorplan |
| Channels between partitions | at most 30 um | 20.24 um | floorplan check |
| Placed cells | about 70,000 | 82,519: 4 x 16,416 partition (routed) + 16,855 top (after clock tree), taps and fill aside | correlator-route-4, top clock-tree stage |
| Scan chains | at most 2,000 flops | partition 4 chains of 1,665; top 2 chains of 1,353 | correlator-place-2, sync_bank-route-1 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition passes sign-off's 1%; top not analysed | sign-off run correlator |
| Top's own cells | about 10,000 (estimate) | 14,395 synthesized; the four resampler islands are about 2,000 each | top synthesis |

Figures at the top that include the SRAMs rest on the macro's typical timing view with a 10% derate, so they are
estimates.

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
| `make BLOCK=correlator final views` | partition to a routed database, GDS and hand-off views in `build/correlator` |
| `make BLOCK=sync_bank final gds` | top to a routed database and GDS, on the partition's views |
| `make signoff` | every level from a clean build, then `signoff run` on both and the project's own checks |
| `make xcheck`, `scan-check`, `flat-timing`, `clock-report`, `ir-sum` | the project's own checks |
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
