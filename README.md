# Niverville-SYNC correlator bank

The packet-detect front end of a sub-GHz receiver for meters and industrial sensors, in sky130hd at 75 MHz. It takes
8-bit soft frequency samples from the demodulator, keeps the last 8,192 of them in four SRAMs, and searches 24
hypotheses (4 symbol rates and deviations, each with 6 frequency-offset bins) for a programmable 16- to 32-symbol
sync word at every sample. The best hypothesis over threshold leaves on a lock output within 18 core cycles. The top
level `sync_bank` holds four instances of one hardened partition `correlator`, four SRAMs, and the history,
resampler, winner, rewind and register logic.

![Top level after its timing ECO (run sync_bank-eco-1, round G): partitions on the south edge, the SRAM block to the east, met5 straps over all](runs/sync_bank.png)

**Status: both levels are signed off.** `signoff run` passes on the partition (`SIGNOFF PASS correlator: 28 passed`,
with the scan pins' 20 ns shift budget) and on the top level (`SIGNOFF PASS sync_bank: 30 passed`), routed on the
partition's views and repaired by its timing ECO (stage `7_eco`, run sync_bank-eco-1, round G, built by commit
fcb98ec): setup +0.080 ns and hold +0.113 ns (sign-off), with DRC, LVS, antenna, electrical, IR drop, clocks and
levels passing and `signoff/pending` empty. Of the project's own checks, flat timing still fails on the partitions'
result outputs' hold budget (see Own checks).

**RTL freeze** is declared at commit 219dc13: the RTL in `rtl/` is frozen as it stands there. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | setup +0.556 ns (sign-off) | correlator-final-1 |
| Hold, partition | 50 ps uncertainty at ff_n40C_1v95 | +0.095 ns (sign-off) | correlator-final-1 |
| Core clock, top | as the partition | setup +0.080 ns (sign-off, after the ECO) | sync_bank-eco-1 G |
| Hold, top | as the partition | +0.113 ns (sign-off, after the ECO) | sync_bank-eco-1 G |
| Lock latency, pins to pins | at most 18 cycles | 15 (14 for a single resampled point) | bench `test=live`, sign-off run correlator-final-1 |
| Full replay of 8,192 samples | at most 8,600 cycles | 8,540 | bench `test=workload`, sign-off run correlator-final-1 |
| Partition utilisation | 50% at the start | 49.3% at floorplan, 56.2% routed | correlator-final-1 |
| Top utilisation | 46% at the start | 46.1% at floorplan, 46.7% routed | sync_bank-route-2 |
| Outline | 4:1 strip | top 5,386.1 x 1,365.4 um (3.94:1); partition 771.9 x 633.8 um | floorplan of sync_bank-route-2 |
| Channels between partitions | at most 30 um | 20.24 um | floorplan check |
| Placed cells | about 70,000 | 86,879: 4 x 16,395 partition + 21,299 top, taps, decap and fill aside | correlator-final-1, sync_bank-route-2 |
| Scan chains | at most 2,000 flops | partition 4 chains of 1,664 to 1,665; top 2 chains of 1,387 and 1,388 | scan-check, sync_bank-route-2 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.018%, top 0.994% VDD and 0.982% VSS (sign-off, after the ECO) | correlator-final-1, sync_bank-eco-1 G |
| Top's own cells | about 10,000 (estimate) | 14,424 synthesized; the four resampler islands are about 2,000 each | top synthesis of sync_bank-route-2 |

Commits: the partition's layout is that of correlator-final-1 (recorded at commit 185dd4e) and was signed off again
on the frozen RTL (commit 219dc13) and with the 20 ns scan budget (commit 559bf4a); the top's routed database of
sync_bank-route-2 is what commit 7ca9e66 builds (`make BLOCK=sync_bank final`), its ECO round E is what commit
49d92ee builds, round F what commit d940a52 builds, and round G, the one signed off, what commit fcb98ec builds
(`make BLOCK=sync_bank gds`). The own checks below ran on round G. Figures at the top that include the SRAMs rest on the macro's typical timing view
with a 10% derate, so they are estimates.

### Outline at the utilisation targets

The floorplan sizes each core from the synthesized cells (times a placement growth) and the macros over the target
utilisation, at the plan's aspect:

| Level | Cells and macros | Target | Die | Core |
|---|---|---|---|---|
| `correlator` | 225,656 um2 of synthesized cells, x 1.05 | 50% | 771.88 x 633.76 um | 760.84 x 622.88 um |
| `sync_bank` | 158,247 um2 of synthesized cells, x 1.40, and 3,094,901 um2 of partitions and SRAMs | 46% | 5,386.14 x 1,365.44 um | 5,365.90 x 1,343.68 um |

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
| `make BLOCK=sync_bank final` | top to a routed database (`6_final`), on the partition's views |
| `make BLOCK=sync_bank gds` | the top's timing ECO (`7_eco`, its last stage: an edit session, then route sessions until one ends without a pin-access stop) and its GDS; `make build/sync_bank/6_final.gds` streams the routed database |
| `make signoff` | every level from a clean build, then `signoff run` on both and the project's own checks |
| `make xcheck`, `scan-check`, `flat-timing`, `clock-report`, `ir-sum` | the project's own checks |
| `make cases` | bench cases in `tests/cases` from `model/make_cases.py` |
| `make check-floorplan BLOCK=...` | floorplan and scan targets on a placed database |

`build/` holds every generated file. Stages rerun when the content of their inputs changes. `THREADS` (default 4)
sets OpenROAD's thread count; runs repeat exactly at a fixed count. `signoff run signoff/sync_bank.toml -D
last=6_final` judges the top's routed database before the ECO.

## Own checks

Each prints one PASS or FAIL line an item and fails on a missing input. Figures are from round G of run
sync_bank-eco-1, on the partition's final database and the top's ECO result (`BUILD_ROOT=build/pnr`, `TOP_STAGE`
and `SCAN_SOURCE` at their defaults, `7_eco`).

| Check | Command | Result |
|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passes |
| Scan shift through every chain | `make scan-check`, both levels | passes: partition 4 chains; top 18 chains, 29,411 flops with the partitions' |
| Flat timing: both levels, every partition instance, func and shift, ss and ff | `make flat-timing` | fails 16 of 48 items. Setup and hold pass in both modes (WNS +0.083 ns at ss; hold +0.348 ns at ss, +0.067 ns at ff). The input budgets, scan pins among them, pass at all four placements. Every failing item is a partition's `res_*` outputs: the 0 ns output hold budget misses by up to 0.304 ns at ss and 0.123 ns at ff (`u_correlator_3/res_tag[1]`), on 61 pins at ss and 74 at ff, since the top's registers that capture them are clocked later than the partition's mean register arrival. `u_correlator_3/res_tag[14]` meets its 8 ns setup budget by 0.008 ns |
| Flat clock report: insertion and skew with partitions and SRAMs | `make clock-report` | passes at ss and ff: `core_clk` registers 5.834 to 6.600 ns at ss, `reg_clk` 6.387 to 6.794 ns, SRAM pins 6.241 to 6.532 ns |
| IR drop of both levels summed per rail against 3%, and utilisation at the floorplan | `make ir-sum` | passes on the sign-off reports of round G and the partition: VDD 0.018% + 0.994% = 1.012%, VSS 0.016% + 0.982% = 0.999%; utilisation 49.3% and 46.1% |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/cases/` | Self-checking top-level bench and its generated cases |
| `model/` | Bit-accurate reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: shared procedures, stage scripts, and setup, floorplan, power grid, scan and clock files per block |
| `signoff/` | Sign-off configurations and the specification's limits |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
