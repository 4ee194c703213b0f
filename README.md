# Niverville-SYNC correlator bank

The packet-detect front end of a sub-GHz receiver for meters and industrial sensors, in sky130hd at 75 MHz. It takes
8-bit soft frequency samples from the demodulator, keeps the last 8,192 of them in four SRAMs, and searches 24
hypotheses (4 symbol rates and deviations, each with 6 frequency-offset bins) for a programmable 16- to 32-symbol
sync word at every sample. The best hypothesis over threshold leaves on a lock output within 18 core cycles. The top
level `sync_bank` holds four instances of one hardened partition `correlator`, four SRAMs, and the history,
resampler, winner, rewind and register logic.

![Top level after its timing ECO (run sync_bank-eco-1, round G): partitions on the south edge, the SRAM block to the east, met5 straps over all](runs/sync_bank.png)

**Status: not signed off.** The first `make signoff` from an empty build (run clean-signoff-1, commit a8dbf3c,
97 minutes at 8 threads) gives `SIGNOFF FAIL` on both levels. The partition fails only `port_buffers`, because
antenna diodes stand on the `scan_in[0]` net ahead of its port buffer. The top misses setup by 0.130 ns on the
`rwd_ready` input into the rewind engine (4 endpoints), breaks the 1.5 ns slew limit at 12 pins (worst 1.673 ns),
and fails `levels` with the partition. Each miss stands in `signoff/pending`. Of the project's own checks, flat
timing misses setup by 0.014 ns on the same path and passes every partition port budget at all four placements;
the others pass. Earlier, incremental builds passed sign-off on each level (correlator-final-1, and round G of
sync_bank-eco-1), but no single clean run has, so no release has been made.

**RTL freeze** is declared at commit 219dc13: the RTL in `rtl/` is frozen as it stands there. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | setup +0.501 ns (sign-off) | clean-signoff-1 |
| Hold, partition | 50 ps uncertainty at ff_n40C_1v95 | +0.099 ns (sign-off) | clean-signoff-1 |
| Core clock, top | as the partition | setup -0.130 ns (sign-off), missed | clean-signoff-1 |
| Hold, top | as the partition | +0.120 ns (sign-off) | clean-signoff-1 |
| Lock latency, pins to pins | at most 18 cycles | 15 (14 for a single resampled point); per hypothesis 14 or 15 on RTL, table in the specification | bench `test=live`, sign-off run clean-signoff-1 |
| Full replay of 8,192 samples | at most 8,600 cycles | 8,540 | bench `test=workload`, sign-off run clean-signoff-1 |
| Partition utilisation | 50% at the start | 49.3% at floorplan, 56.2% routed | correlator-final-1 |
| Top utilisation | 46% at the start | 46.1% at floorplan, 46.7% routed | sync_bank-route-2 |
| Outline | 4:1 strip | top 5,386.1 x 1,365.4 um (3.94:1); partition 771.9 x 633.8 um | floorplan of sync_bank-route-2 |
| Channels between partitions | at most 30 um | 20.24 um | floorplan check |
| Placed cells | about 70,000 | 86,879: 4 x 16,395 partition + 21,299 top, taps, decap and fill aside | correlator-final-1, sync_bank-route-2 |
| Scan chains | at most 2,000 flops | partition 4 chains of 1,664 to 1,665; top 2 chains of 1,387 and 1,388 | scan-check, sync_bank-route-2 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.019%, top 0.995% VDD and 0.983% VSS (sign-off) | clean-signoff-1 |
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

## Power

Sign-off's power at the workload, from the bench's sustained workload run without cell delays (run
clean-signoff-1): 24.19 mW for each partition, and 136.39 mW for the whole top, with its four partitions
(96.8 mW) and four SRAMs at 4.16 mW each from the macro's Liberty (16.6 mW), which leaves about 23 mW to the top's
own logic and clock tree. The SRAM figure is an estimate, since the macro has only a typical view.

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
| `make bus-plan` | bus plan figures from the routed top and flat timing, after `make flat-timing` |
| `make handoff`, `make integration-tables` | hand-off views with their manifest in `build/handoff`; the generated pin and supply tables in `doc/` |
| `make cases` | bench cases in `tests/cases` from `model/make_cases.py` |
| `make check-floorplan BLOCK=...` | floorplan and scan targets on a placed database |

`build/` holds every generated file. Stages rerun when the content of their inputs changes. `THREADS` (default 8)
sets OpenROAD's thread count; runs repeat exactly at a fixed count. `signoff run signoff/sync_bank.toml -D
last=6_final` judges the top's routed database before the ECO.

## Own checks

Each prints one PASS or FAIL line an item and fails on a missing input. Figures are from run clean-signoff-1
(commit a8dbf3c, `make signoff` from an empty build).

| Check | Command | Result |
|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passes |
| Scan shift through every chain | `make scan-check`, both levels | passes: partition 4 chains; top 18 chains, 29,411 flops with the partitions' |
| Flat timing: both levels, every partition instance, func and shift, ss and ff | `make flat-timing` | fails 1 of 48 items: setup in func mode at ss, WNS -0.014 ns, on the `rwd_ready` path that sign-off reads at -0.130 ns. Hold passes (+0.192 ns at ss, +0.101 ns at ff). Every partition port budget passes at all four placements: worst result hold margin +0.055 ns (`u_correlator_2/res_tag[2]`, ss), worst result setup margin +0.710 ns (`u_correlator_3/res_tag[14]`) |
| Flat clock report: insertion and skew with partitions and SRAMs | `make clock-report` | passes at ss and ff: at ss the partitions' top stations 6.414 to 6.719 ns and the SRAM pins 6.357 to 6.642 ns |
| IR drop of both levels summed per rail against 3%, and utilisation at the floorplan | `make ir-sum` | passes: VDD 0.019% + 0.995% = 1.014%, VSS 0.019% + 0.983% = 1.002%; utilisation 49.3% and 46.1% |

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
