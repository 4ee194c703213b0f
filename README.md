# Niverville-SYNC correlator bank

The packet-detect front end of a sub-GHz receiver for meters and industrial sensors, in sky130hd at 75 MHz. It takes
8-bit soft frequency samples from the demodulator, keeps the last 8,192 of them in four SRAMs, and searches 24
hypotheses (4 symbol rates and deviations, each with 6 frequency-offset bins) for a programmable 16- to 32-symbol
sync word at every sample. The best hypothesis over threshold leaves on a lock output within 18 core cycles. The top
level `sync_bank` holds four instances of one hardened partition `correlator`, four SRAMs, and the history,
resampler, winner, rewind and register logic.

![Placement of the top after its ECO (run clean-signoff-28 (b), release 1.6): the four partitions on the south edge and the four SRAMs to the east as labelled outlines; the bus band is the strip of cells above the partitions, and the top's units (the four resampler islands, rewind engine, history controller, register block and winner select) each have a colour of their own](runs/sync_bank.png)

**Status: release 1.6 is signed off** (tag `v1.6` at 62de8d2, run clean-signoff-28 (b),
`runs/clean-signoff-28.rst`). Its partition LEF gives every input a gate area of 0.06 um2 and no output a diffusion
area, and the top buffers every partition input beside its pin (see the flow changes below), because release 1.5's
figures let the top's antenna check pass wires into and out of the partitions that the layout does not protect. Run
clean-signoff-28 was `make signoff` from an empty build at commit 2ef16bf: its partition signed off, and its top's
global route stopped with GRT-0232 after 3 h 26 min of antenna repair. Run (b) of the same record built both levels
again from their floorplans with the flow of commit 1fa2861, which spreads the pin buffers over three rows. On that
build the top's sign-off, DRC included, passed every check but `record`, whose cell area was 2.5% over release 1.5's
(4,302 antenna diodes and 372 pin buffers). With `runs/signoff.csv` recorded from that build, `signoff run --release`
at 62de8d2 gave SIGNOFF PASS for the partition (29 checks; setup +0.507 ns, hold +0.115 ns, 24.935 mW) and the top
(31 checks; setup +0.275 ns, hold +0.063 ns, 141.82 mW), and every own check passed on it. Commit 62de8d2 differs
from 1fa2861 in no file that the flow or sign-off reads but `signoff/pending` and `runs/signoff.csv`.
`make handoff RUN_NAME=clean-signoff-28` at 62de8d2 wrote every view of both levels. No single run has yet taken
release 1.6's flow from an empty build to a signed-off top (see Not checked, and open).

Release 1.5 (tag `v1.5` at 89119a1, run clean-signoff-27) was signed off by the command too: `make signoff` from an
empty build at commit 694c18f, with the top's ECO run again from its routed database at 5a2a759, gave SIGNOFF PASS
for the partition (28 checks; setup +0.507 ns, hold +0.115 ns) and passed every check of the top but `record`; with
`runs/signoff.csv` recorded from that build, `signoff run --release` at 89119a1 passed both levels (partition 28
checks, top 30; setup +0.174 ns, hold +0.074 ns, 141.75 mW), and every own check passed on it. Its partition view
gave every pin a `buf_4`'s antenna figures, so its top can break the kit's antenna rule on nets into and out of the
partitions, which its sign-off does not show (see Not checked, and open). `make handoff RUN_NAME=clean-signoff-27`
at 89119a1 wrote every view of both levels.

Release 1.4 (tagged `v1.4` at b335a26, run clean-signoff-24) was signed off by the command too, with the same antenna
figures in its partition view: `make signoff` from an empty build
(flow and RTL of commit e3a7d2f, with two restarts of the top's ECO) gave SIGNOFF PASS for the partition; with
`runs/signoff.csv` recorded from that build, `signoff run --release` at b335a26 passed both levels, and every own
check passed on it (top setup +0.200 ns and hold +0.092 ns in sign-off, flat timing +0.058 ns and +0.083 ns). Its RTL
does not have the catch-up mend, so at live rates just under s / 32,768 its island queues can overflow after a
replay's hand-over and a word sent just after `REPLAY_DONE` can be lost.

Since release 1.6 main's flow has one change (5f7a739): antenna repair at global route lets each round's reroute
work at congestion for 10 iterations at most, instead of the global router's 50, and leaves what congestion is left to
the detailed router. An empty build of release 1.6's flow spent 62 minutes in those reroutes (clean-signoff-29),
and one of the flow of 2ef16bf, with the pin buffers in one row, 3 h 26 min before it stopped with GRT-0232
(clean-signoff-28). On clean-signoff-29's clock-tree database the
changed stage took 10.6 minutes, and the route stage after it ended with no router marker and 4 antenna nets
(`runs/clean-signoff-29.rst`). Its ECO was started on that database and stopped for time: no ECO or sign-off has
run on main's flow.

Against release 1.5, release 1.6 has these flow changes:

- The partition's LEF gives each input a gate area of 0.06 um2 and no output a diffusion area (2ef16bf). Release
  1.5's view gave every pin a `buf_4`'s figures (0.2475 um2 of gate, 0.891 um2 of diffusion). In process order a
  partition's driver joins its met2 pin only through the partition's own upper metal, and the cells behind the inputs
  are not in the view, so those figures let the top's check pass wires into and out of the partitions that the layout
  does not protect.
- Every partition input but `core_clk` is driven by a `buf_4` of the top's own beside the pin (372 at the top), and
  one that timing repair removes or pulls over 40 um away is put back before antenna repair (2ef16bf). With the view's
  0.06 um2, no number of diodes protects a long wire into such a pin. Neighbouring pins' buffers take turns over
  three rows three apart (1fa2861); in one row, with their inputs' diodes, they overflowed global
  routing above partition 1 in clean-signoff-28.
- The ECO's last antenna fallback, a buffer that takes a gate's long wire, also serves a macro's pin, with the buffer
  outside the macro's halo (2ef16bf).

Against release 1.4, release 1.5 has these flow changes, each traced to a miss of runs clean-signoff-25 to -27:

- A spare group whose anchor is kept out goes to the nearest free point in any direction (46dfa51; an output buffer
  beside partition 0 had been 528 um from its group).
- The top's ECO runs up to four rounds and no longer holds the output chains with dont_touch (5947df4; the hold
  stopped `repair_timing` with ODB-0372).
- A register or latch further than 250 um from every other sink of its tap (its own spare group aside) leaves the tap
  while the tree is built and gets a chain of `clkbuf_8` of its own, one every 250 um, from beside the station's trunk
  buffer ahead of the tap, balanced with the taps (7336f01, 694c18f). In clean-signoff-25 the tree builder stretched
  two leaves 1,188 and 879 um to a spare group west of partition 0, and the ECO's splits of them and of the levels
  above delayed the core reset synchronizer by 0.585 ns.
- The ECO does not split a net in the round in which its far-sink rule moves clock pins off it (7336f01; together
  they hung 877 um of wire on a `reg_clk` net in clean-signoff-25, 457 ps at tt).
- `reg_clk`'s registers hang on a `clkbuf_16` tap behind the entry buffer, so that the tree builder moves the tap and
  the entry buffer stays beside its pin (88abc11; the builder had moved the entry buffer 950 um, 1.488 ns of slew at
  ss on the port net).
- A net inside a tap's clock tree whose loads read over 0.6 ns of slew at ss gets a copy of its driver beside it,
  which takes the half of its loads farther from it (5a2a759; in clean-signoff-27 a level-3 net of the SRAM
  station's tap, 0.81 ns, left four leaves 0.4 ns late and broke `core_clk` port skew by 6 ps).
- Flat timing writes the worst path of each check, mode and corner beside its log (88abc11).

No ECO script or metal-change patch of an earlier layout is kept: the timing ECO is the flow's own stage
(`flow/stages/eco.tcl`) and runs on every build.

Against release 1.3 (tagged `v1.3` at 1466c84, run clean-signoff-13), release 1.4 has the RTL mends of the freeze
note below and these flow changes, each traced to a miss of runs clean-signoff-21 to -24:

- The ECO judges every leaf of the clock tree, a net of the tree builder's that drives no further net of the tree,
  whatever its name; a leaf whose loads read over 0.140 ns of slew at tt is split, and a register far from its leaf
  buffer moves to a nearer leaf. The first rule knew only nets named `clknet_leaf_*` and missed a leaf of the
  builder's top levels that held a spare flop 510 um from its buffer (151.63 ps at tt in clean-signoff-23).
- A net over the ECO's slew margin whose loads stand together far from the driver gets a chain of `buf_8` repeaters
  along an L-shaped path past the macros (800 um segments), not one repeater beside the driver.
- An output port whose worst path reaches a gate through two or more buffers of a tree gets a chain of repeaters of
  its own from the tree's root net, held against the round's timing repair: `rwd_req_ready`, the rewind engine's
  accept flag ANDed with the core reset 3,800 um from the reset synchronizer, missed setup by 0.337 ns without it.
- The ECO runs up to three rounds (the third mended the second's tt hold and slew in clean-signoff-24).
- The spare placement counts a cell that global placement left over a macro at the nearest point past the macro's
  edge and halo instead of leaving it out; one such inverter had ended 490 um from its nearest group.

Release 1.3 (tagged `v1.3` at 1466c84, run clean-signoff-13) is signed off too, with the faults that release 1.4
mends (freeze note), so its lock window, rewind words and status bits differ from what the interface page now states
in the cases named there.

Against release 1.2 (commit 608e4ab, tagged `v1.2`, run clean-signoff-8), release 1.3 places 13 spare groups in
the partition and 29 at the top after global placement (`flow/lib/spares.tcl`), by the plan in the specification's
floorplan section, and checks them on the routed databases (`make spare-check`). The top's ECO repairs the hold of
the `core_clk` inputs against the mean clock arrival of every register of the block, as flat timing counts it, and
not only the top's own. The hand-off manifest names the run, and `make clock-split` splits the clock report's
arrivals by part of the tree. A balance of the partition's gated bins and of the top taps' leaves was tried (run
clean-signoff-12), and of the bins alone (run clean-signoff-14); both failed the top's clock slew at tt, so neither
is in the release. Release 1.2's flow is otherwise unchanged.

Against release 1.1 (commit a83cbaa, tagged `v1.1`, run clean-signoff-7), release 1.2 changed one flow step and
added one bench. Before each incremental route, the route and ECO stages route again every net whose kept wire is
cut on a pin at a worker line of the router's first pass, which is what stopped the ECO's route sessions with
DRT-1231 (`runs/drt-1231-1.rst`). The partition also has a bench of its own (`tb/correlator_tb.sv`).

Against release 1.0 (commit 8fb7019, tagged `v1.0`, run clean-signoff-2), release 1.1 placed the SRAM capture
registers beside their output pins before global placement, kept the SRAM clock chains out of the rows beside the
outputs, had the rewind engine fix below, timed the partitions' outputs at their budgets in the top's repair (flat
timing had found the top using more than the result outputs' share at one placement and less than their hold window
at another), lent clock delay to input-port registers in the ECO, and mended met5 notches of one net that the router's
own check passes.

**RTL freeze** is declared at commit 219dc13: the RTL in `rtl/` is frozen as it stands there. Later RTL changes need a
reason from a report, a review or a failing test. These have been made since. All but commit 6c4125a were found by
simulation at the top's ports, and the bench now has a check for each that fails on the RTL before it (for the core
reset, only through an event just before the reset: the race itself needs wire delays that the bench has not); 6c4125a
comes from a sign-off timing report:

- Commit 734f6c1: the rewind engine ignores `REWIND_ABORT` once a request's last word has been read (an abort against
  the end of a stream had sent an error beat behind the last beat), and its first-word check waits three cycles after
  a capture restart (a request had been served words of the discarded history). `test=rewind` sweeps both cases.
- Commit 29ca35c: the winner select ignores results in the first six cycles after the search is enabled. Results of
  points taken before `SEARCH_EN` was last cleared were still in the island queues and the partitions, and one opened
  the restarted search's window, possibly with the old sync word.
- Commits c1035cc and d9746ac: the lock window reaches three samples back from its base, a qualifying result there
  moves the base back, and every result outside 3 before to 11 after the base closes the window. Results 4,096 to
  8,191 samples after the base had neither joined nor closed it, so after a replay of a history frozen before the
  wake-up the window stayed open until the live addresses wrapped. And a better result for an earlier address that
  arrived a cycle late, as the island queues allow, had been dropped, so the lock depended on the partitions' report
  order.
- Commit 59b9254: the writer's word passes the rewind engine's first-word check only when all its samples so far were
  captured (k at most `FILL`). A word whose first samples came before `CAPTURE_EN` was set had been delivered with
  stale bytes.
- Commit 49a1f74: the rewind engine judges and reads words against the writer's own position, counting the sample
  being taken. Its copy of the writer lagged the accepted samples by up to three cycles, so with a full history a
  request for the word that the writer had just entered delivered that word's previous lap.
- Commit 7cb9351: the core event toggles have no core reset and are cleared on `core_clk` while the register domain
  is in reset, and the register block's comparison lost its core reset mask. The toggles' asynchronous clear and the
  mask reached the sticky bits by two untimed branches, so a core reset alone could set a sticky bit and raise `irq`.
- Commit 6c4125a: the rewind engine's output queue holds five words instead of four, so that a read issues whenever
  fewer than five words are queued or in flight, without waiting for `rwd_ready`. Run clean-signoff-21 missed setup
  at ss by 0.0995 ns on `rwd_ready` into the stream registers, whose issue decision the mend of 49a1f74 had widened.
  The change is invisible at the ports: the stream reads at most one word further ahead while `rwd_ready` is low.
- Commits fb18efa, 7d9ba6e and b9cf4f3: after a replay's hand-over, or a replay that ends with an overrun or with
  capture enabled again, an island takes its buffered live samples no faster than its queue drains, and queues new
  live samples behind them, until it has caught up. It had taken them one per cycle, so with every step at 31,457 and
  live samples in 15 of 16 cycles each queue overflowed about 32 cycles after the hand-over, every hypothesis
  restarted, and a word sent just after `REPLAY_DONE` could be lost. The wait reads only the queue's next count, and
  the input select follows the buffer's fill, so that neither the resampler's adder nor the queue's count reaches the
  select (the first form, fb18efa, missed setup by 0.692 ns at global route in clean-signoff-25). The hand-over rounds
  of `test=replay` fail on the RTL before fb18efa (`OVERFLOWS` moves in each of its six rounds at 15 of 16 cycles).
  Its rounds at mixed steps with one live sample every third cycle pass on that RTL as well, so the fault's second,
  low-rate example is not reproduced by the bench.

## Targets and results

The table gives the signed-off figures of run clean-signoff-28 (b) (both levels built from their floorplans with the
flow of commit 1fa2861 on the synthesis of an empty build at 2ef16bf, judged again with `signoff run --release` at
commit 62de8d2), except where a row names another run. They are release 1.6's. Release 1.5's are in its run record
(`runs/clean-signoff-27.rst`) and the run table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | setup +0.507 ns (sign-off) | clean-signoff-28 (b) |
| Hold, partition | 50 ps uncertainty at ff_n40C_1v95 | +0.115 ns (sign-off) | clean-signoff-28 (b) |
| Core clock, top | as the partition | setup +0.275 ns (sign-off, output `rwd_req_ready`; +0.374 ns between registers); flat, both levels' parasitics: +0.325 ns | clean-signoff-28 (b) |
| Hold, top | as the partition | +0.063 ns (sign-off); flat +0.062 ns at ff, +0.218 ns at ss | clean-signoff-28 (b) |
| Partition port budgets | the specification's budget table | every budget met at all four placements, both modes and both corners (flat-timing); worst result margins +0.094 ns setup (`u_correlator_3`, `res_tag[6]`, ss), +0.214 ns hold (`u_correlator_0`, ff) | clean-signoff-28 (b) |
| Lock latency, pins to pins | at most 18 cycles | Outside a replay and an island's catch-up after it: 16 at worst by design (14, 15 for the second of two points from one input, 16 when points wait in an island's queue); the bench measured 15 (per hypothesis 14 or 15 on RTL and on the final netlists, table in the specification, from clean-signoff-2). During a replay the figure is missed: a sync word completed by a sample accepted while a replay runs is found only when the replay sends that sample, up to the replay's length later, since a partition holds one stream. A word completed by a sample that waits in an island's hand-over buffer after a replay comes later as well, by the few cycles of that wait, which the bench does not measure | bench `test=live`, sign-off of clean-signoff-28 (b) |
| Full replay of 8,192 samples | at most 8,600 cycles | 8,540 | bench `test=workload`, sign-off of clean-signoff-28 (b) |
| Partition utilisation | 50% at the start | 49.3% at floorplan, 57.3% routed | clean-signoff-28 (b) |
| Top utilisation | 46% at the start | 46.1% at floorplan, 46.9% routed | clean-signoff-28 (b) |
| Outline | 4:1 strip; goals 489,187 um2 (partition) and 7,354,452 um2 (top) | top 5,386.1 x 1,365.4 um (3.94:1, 7,354,452 um2); partition 771.9 x 633.8 um (489,187 um2) | clean-signoff-28 (b) |
| Channels between partitions | at most 30 um | 20.24 um | floorplan check |
| Placed cells | about 70,000 | 89,959 of the function (4 x 16,651 partition + 23,355 top) and 1,204 spares (4 x 182 + 476), taps, decap and fill aside | clean-signoff-28 (b) |
| Spare cells | about 1% to 2% of each level's placed cells | partition 13 groups, 182 cells (1.1%); top 34 groups, 476 cells (2.0%) | spare-check, clean-signoff-28 (b) |
| Scan chains | at most 2,000 flops | partition 4 chains of 1,669 to 1,672; top 2 chains of 1,447 (one lockup latch) and 1,446; spare flops included | scan-check, clean-signoff-28 (b) |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.020% VDD and 0.017% VSS, top 1.027% and 1.014% (sign-off) | clean-signoff-28 (b) |
| Top's own cells | about 10,000 (estimate) | 14,951 synthesized; the four resampler islands are about 2,000 each | top synthesis of clean-signoff-28 |

Every figure in the table comes from run clean-signoff-28 (b), except where the row names another. Figures at the top
that include the SRAMs rest on the macro's typical timing view with a 10% derate, so they are estimates. Release
1.5's and 1.4's figures are in their run records (`runs/clean-signoff-27.rst`, `runs/clean-signoff-24.rst`) and the
run table. Against release 1.5, the top's setup rose from +0.174 to +0.275 ns and its hold fell from +0.074 to
+0.063 ns, and the thinnest result budget at ss from +0.303 to +0.094 ns (`u_correlator_3`).

### Outline at the utilisation targets

Each floorplan fixes its outline as numbers, because chip integration plans against a fixed outline; the numbers
were derived at the RTL freeze from the synthesized cells (times a placement growth) and the macros over the target
utilisation, at the plan's aspect, and the locked limits hold them as `die_area_um2` goals:

| Level | Cells and macros | Target | Die | Core |
|---|---|---|---|---|
| `correlator` | 225,656 um2 of synthesized cells, x 1.05 | 50% | 771.88 x 633.76 um | 760.84 x 622.88 um |
| `sync_bank` | 158,247 um2 of synthesized cells, x 1.40, and 3,094,901 um2 of partitions and SRAMs | 46% | 5,386.14 x 1,365.44 um | 5,365.90 x 1,343.68 um |

## Power

Sign-off's power at the workload, from the bench's sustained workload run without cell delays (`test=workload`, run
clean-signoff-28 (b)): 24.94 mW for each partition, and 141.82 mW for the whole top, with its four partitions (99.7 mW)
and four SRAMs at 4.16 mW each from the macro's Liberty (16.6 mW), which leaves about 25 mW to the top's own logic
and clock tree (12.4 mW of it in the clock network). The SRAM figure is an estimate, since the macro has only a
typical view, and glitch power is left out. Release 1.5 read 141.75 mW (clean-signoff-27), release 1.4 140.68 mW (clean-signoff-24) and release 1.3 140.56 mW
(clean-signoff-13); against release 1.2 (137.57 mW) the spares cost about 0.55 mW a partition, of which 0.09 mW is
the spare flops' own clock pins and leakage and 0.45 mW the partition's clock tree, which reaches the spare flops
across the whole partition.

## Size

The top's own logic was planned at about 10,000 cells. It synthesizes to 14,951 cells (14,923 in release 1.4, 14,481
in release 1.3), of which the four resampler islands take about 2,000 each; the rest is the input station, history
controller, rewind engine, winner select and register block. Placed, the top holds 23,355 cells of its own (timing
repair, port, pin and repeater buffers, clock tree and antenna diodes included) beside 4 x 16,651 in the partitions,
89,959 in all against the plan's 70,000 (run clean-signoff-28 (b); 88,601 in release 1.5, whose top held 21,997). The spare cells are counted apart: 182 in each
partition (13 groups, 2,066 um2) and 476 at the top (34 groups, 5,408 um2), 1,204 in all.

## Using the repository

Tools needed on the machine: the sign-off command `signoff`, Yosys, OpenROAD with OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3 and GNU make, with the sky130A kit in `$PDK_ROOT` and the sky130hd platform files in
`$FLOW_HOME`.

The test command is `make ci`. It regenerates the bench cases from the reference model and compares them, runs
`signoff run --only lock,design,bench,coverage,mutants` on the top and the same without coverage on the partition, takes the partition through global placement
with its constraint, macro and supply checks, runs `signoff run --early` on both levels, and holds the floorplans to
their targets. It ends with a line `ci: N passed, M failed`.

| Command | Result |
|---|---|
| `make BLOCK=correlator final views` | partition to a routed database, GDS and hand-off views in `build/correlator` |
| `make BLOCK=sync_bank final` | top to a routed database (`6_final`), on the partition's views |
| `make BLOCK=sync_bank gds` | the top's timing ECO (`7_eco`, its last stage: up to four rounds, each an edit session, then route sessions until one ends without a pin-access stop) and its GDS; `make build/sync_bank/6_final.gds` streams the routed database |
| `make signoff` | every level from a clean build, then `signoff run` on both and the project's own checks |
| `make xcheck`, `scan-check`, `spare-check`, `flat-timing`, `clock-report`, `clock-skew`, `ir-sum` | the project's own checks |
| `make clock-split` | the flat clock report's arrivals split by part of the tree, with each register's parts in `build/checks/flat/split` |
| `make spare-table RUN_NAME=...` | the integration notes' spare group tables (`doc/spares_correlator.rst`, `doc/spares_sync_bank.rst`), from `spare-check` |
| `make bus-plan` | bus plan figures from the routed top and flat timing, after `make flat-timing` |
| `make spec-tables RUN_NAME=...` | the specification's as-built bus plan and port budget tables (`doc/bus_plan_built.rst`, `doc/port_budgets_built.rst`), after `make bus-plan` |
| `make placed-picture BLOCK=sync_bank PICTURE_DB=...` | the README's placement picture |
| `make handoff RUN_NAME=...`, `make integration-tables` | hand-off views with their manifest (which names the commit and the run) in `build/handoff`; the generated pin and supply tables in `doc/` |
| `make scan-table RUN_NAME=...` | the integration notes' scan chain table (`doc/sync_bank_scan.rst`), from a scan check of the final netlists and the top's sign-off timing |
| `make cases` | bench cases in `tests/cases` from `model/make_cases.py` |
| `make check-floorplan BLOCK=...` | floorplan and scan targets on a placed database |

`build/` holds every generated file. Stages rerun when the content of their inputs changes. `THREADS` (default 8)
sets OpenROAD's thread count. Runs at a fixed count were taken to repeat exactly, but do not always (see open
items). `signoff run signoff/sync_bank.toml -D last=6_final` judges the top's routed database before the ECO.

## Own checks

Each prints one PASS or FAIL line an item and fails on a missing input. Figures are from run clean-signoff-28 (b)
(release 1.6's build, flow of commit 1fa2861), run at commit 62de8d2.

| Check | Command | Result |
|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passes |
| Scan shift through every chain | `make scan-check`, both levels | passes: partition 4 chains; top 18 chains, 16 of them through the partitions, 29,633 flops with the spare flops |
| Spare groups: the mix, inputs tied, dont_touch, flops clocked and on a chain, each unit's reach | `make spare-check` | passes: 13 groups in the partition and 34 at the top; at the top every unit's gates and registers within 358 um of a group (reach 400), each control unit 83% to 100% within 150 um. In run clean-signoff-23 it failed on a history controller cell 490 um from a group, which the spare placement now counts where legalisation puts it |
| Flat timing: both levels, every partition instance, func and shift, ss and ff | `make flat-timing` | passes 48 of 48 items: setup +0.325 ns (func, ss), hold +0.218 ns (func, ss) and +0.062 ns (ff, func and shift); every partition port budget met at all four placements, worst result setup margin +0.094 ns (`u_correlator_3`, `res_tag[6]`, ss), worst result hold margin +0.306 ns (`u_correlator_0`, ss) and +0.214 ns (`u_correlator_0`, ff) |
| Flat clock report: insertion and skew with partitions and SRAMs | `make clock-report` | passes at ss and ff: at ss all `core_clk` registers 6.410 to 7.084 ns, the partitions' top stations 6.579 to 6.947 ns, the SRAM clock pins 6.410 to 6.826 ns |
| Skew that the crossings between `core_clk` and `reg_clk` allow at the pins, both ways, ss, tt and ff, both modes | `make clock-skew` | passes: `reg_clk` may come at most 0.062 ns after `core_clk` (ff) and 0.196 ns before it (ff); the integration notes give each corner. Seen failing on a stage without extracted parasitics |
| IR drop of both levels summed per rail against 3%, and utilisation at the floorplan | `make ir-sum` | passes: VDD 0.020% + 1.027% = 1.047%, VSS 0.017% + 1.014% = 1.032%; utilisation 49.3% and 46.1% |

## Not checked, and open

- Release 1.6's top comes from two runs: clean-signoff-28's empty build at 2ef16bf stopped at the top's global route,
  and run (b) built both levels again from their floorplans at 1fa2861. Antenna repair at the top's global route
  legalises each round's diodes and routes the changed nets again at congestion, up to the global router's 50
  iterations, and how long that takes depends on where the diodes crowd: clean-signoff-28 (a), with the pin buffers
  in one row, spent 3 h 26 min in five rounds and stopped with GRT-0232 (two cells one track over capacity above
  partition 1's pins), (b) took under 5 minutes for the whole stage, and clean-signoff-29 (`make signoff` from an empty build at 7117f5d, whose flow is
  1fa2861's) took 62 minutes, half of it in the reroute after its third round (the process stood in FastRoute's maze
  routing under `repairAntennas`), for 3,808 diodes, 10 nets left and setup -0.552 ns at ss.
  Its ECO's first round met 646 slew and capacitance violations at the ECO's margin, and its route session was
  still in its second detailed route (after 296 diodes for 60 antenna nets) at 13:41, 2 h 20 min after the ECO began,
  and was left to end with the session; release 1.6's first ECO route session took 34 minutes. Why was not traced, so no single run has
  yet taken release 1.6's flow from an empty build to sign-off (`runs/clean-signoff-29.rst`).
- Setup at the top's global route falls after antenna repair: -0.600 ns at ss in clean-signoff-28 (b), -0.552 ns in
  clean-signoff-29 (the stage's own timing repair, before the diodes, ended with no violation; release 1.5's run read
  -0.145 ns). The worst paths run through placement repair's buffers on long nets that gained diodes and jumpers. The
  route stage and the ECO recover it (+0.161 ns at ss after (b)'s third ECO round), but the flow does not limit the
  diodes' cost. On a copy of a global-route database, `repair_timing` after the diodes took setup from -0.710 to
  +0.101 ns with 5 buffers and 24 resized cells, but the incremental route after it stopped with GRT-0183 (heap
  underflow in 3D maze routing) on a net that carried 17 diodes, so the flow does not do that yet.
- The ECO's rule that moves a far register to a nearer clock leaf takes antenna diodes on clock leaf nets for clock
  pins: in release 1.6's run it moved one diode (`ANTENNA_4844`) twice, and in clean-signoff-29 two (`ANTENNA_723`,
  `ANTENNA_4418`), which leaves the net that each diode was put on to protect without it. The ECO's own antenna check after routing judges both nets, and release 1.6's ended with none; the
  rule itself was not changed.
- Three builds of the partition at 8 threads on one machine, from the same netlist and settings (the third with
  top-level procs added to the shared scripts), did not all agree at global route (16,647 cells twice, then
  16,646). The cause was not traced. The partition signed off in clean-signoff-28 (b) and released as 1.6 is the
  third build, whose sign-off figures equal release 1.5's.
- Sign-off's antenna check reads each macro's LEF view, not its layout, so no run measures an antenna ratio with a
  macro's own wires and gates. The partition's view and the SRAMs' run-time copies give every input a gate area of
  0.06 um2, under half the kit's smallest gate, and no output a diffusion area, so the top's wires are held to a
  stricter ratio than the cells behind the pins give. How much of that margin the macros' own wire to those cells
  takes was not measured. Release 1.5's top was laid out against a partition view with a `buf_4`'s figures on every
  pin, which is optimistic in process order, so its GDS can break the antenna rule on nets into and out of the
  partitions.
- Sign-off wants the build folder inside the checkout: with `-D build=` an absolute folder outside it (run
  clean-signoff-25), the partition's sign-off report names no GDS, and the top's LVS and `levels` checks then find
  no sign-off of the partition's GDS. Every run since uses a `build` link inside its checkout and the default
  `BUILD_ROOT`.
- `make clock-skew` allows `reg_clk` to lag `core_clk` by 0.062 ns and lead it by 0.196 ns at the pins at ff in
  release 1.6 (clean-signoff-28 (b)), against 0.115 and 0.147 ns in release 1.5 and 0.214 and 0.301 ns in release
  1.4, so the chip's clock controller must hold the two pins close. Both bounds are set by hold (`u_core_events` into
  `u_register_block`, `u_register_block` into `u_island_1`); the lag is the top's worst hold slack at ff. No rule of the flow keeps a wider allowance for the chip.
- The ECO's rule for slow nets inside a tap's clock tree (over 0.6 ns of slew at ss) was set from one run's
  database, where three nets read 0.73 to 0.90 ns and the next 0.53 ns. The SRAM station's tap covers the whole SRAM
  block, and the tree builder's level-3 nets there run 0.5 to 1 mm each; the rule mends them after routing instead
  of building that tree with shorter nets.
- The catch-up after a replay that ends with an overrun runs in `test=overrun` at one sample per clock only, so it is
  exercised but not checked near the step's rate. The hand-over rounds check the normal end at 15 of 16 and 23 of 24
  cycles (every step 31,457) and one in three (mixed steps).
- Sign-off draws a sample of mutants. In the top's run of `signoff run --only design,bench,mutants` at commit 7934e25,
  one survives and has no better test: survivor 23 (`rtl/sync_correlation.v:20`, `tap_enable[5]` of `u_correlator_0`
  bin 5 stuck at 1). It cannot change an output at the top, because once the register domain has been reset it holds a
  sync length of at least 16 symbols, so taps 0 to 15 are always enabled. That argument is written here, not proved by
  a tool. In `signoff run --only design,bench,coverage,mutants` on the partition with the files of commit d74ef1a, all
  50 drawn mutants are caught. Among them are 102 and 108 (`rtl/correlator.v:224`, the result fields' load condition
  stuck at 1), which survived the partition's run at commit 7934e25 with the top's bench alone. They change the result
  fields only while `res_valid` is low, when the partition holds them. No output of the top depends on them, because
  the winner select gates every result by its valid bit, and the top's bench cannot read a partition's result port
  without reaching inside `dut`, which sign-off's design check rejects (`bench/inside`). The partition's own bench
  (`tb/correlator_tb.sv`) checks that the fields hold and catches both, in its run `seed=1,sync_len=15`. It is an
  extra bench of `signoff/correlator.toml`, which sign-off does not count at a release. There the top's bench alone is
  judged, and 102 and 108 survive (18 of 20 control mutants, against a bar of 70%). Survivor 93 of the earlier sample
  (the replay credit's hold condition) is caught by `test=replay`, which times `REPLAY_DONE` against the replay credit
  rule. Outside the draw, a slicer whose low clamp reads bit 15 of the offset sum instead of bit 16
  (`rtl/bin_slicer.v:23`) differs only where a bin's offset times the gain lies below -32,768, and one whose high clamp
  reads bit 15 (line 22) only where it lies outside -32,768 to +32,767. Either needs a gain of at least 43, and at six
  bins only bins 4 and 5 reach it. The last segment of the `edges` case (`test=window`) gives hypotheses 2 and 3 gain 63
  with base and step at +127 and at -128, and places the words that lock hypotheses 0 and 1 where bins 4 and 5 of those
  two would slice if their products kept only 14 bits. Both slicers fail that run at both levels.
- Sign-off's DRC leaves out density; the top's DRC and LVS take the partition from its own run and the SRAMs as black
  boxes. Timing and power that include the SRAMs rest on the macro's typical-only view.
- The ECO's hold count of the `core_clk` inputs against the block's register mean moves each minimum input delay by
  one offset, the difference at ff (0.049 ns in clean-signoff-13). At ss and tt the offset differs, and flat timing
  checks ss only (+0.065 ns of hold there in clean-signoff-13); tt is judged by the top's sign-off alone, in its own
  count. For outputs the flat count is the stricter one for setup, and only flat timing judges it (+0.259 ns at worst
  over all paths).
- The clock tree's arrival spread is split in the specification's clock section. The two parts that come from how
  the trees are built (the partition's gated bins against its free-running tree, and the SRAM station's leaves) are
  not fixed in release 1.3. Balancing both (run clean-signoff-12) failed the top's sign-off on `scan_en` to far spare
  flops and on clock slew at tt; balancing the bins alone, with the scan enable's buffers upsized in the ECO (run
  clean-signoff-14, commit 522b31a on a side branch), brought the bins within 0.072 ns and all registers to 6.389 to
  7.059 ns at ss, and passed the partition and every own check, but the top failed clock slew at tt (170.52 ps on
  nine pins of one leaf net that spans 375 um). Release 1.3's ECO judged no clock slew. A rule that splits every clock net over
  135 ps at tt (commit bbb03e1, tried on a copy of that build's ECO) did not converge: it split 27 nets, most of them
  inside the taps' trees, then 18, and left hold at -0.185 ns at ss (`runs/clean-signoff-13.rst`). Bounding the
  leaves' extent at the tree stage (branch `leaves`, not on main; `runs/clean-signoff-15.rst`) met the clock slew
  limit in run clean-signoff-15 (115.16 ps) but that run failed on `reg_clk`'s port load (the tree builder moves its
  entry buffer 970 um from the pin, as it has in every run since release 1.2), on port skew and on the scan enable;
  clean-signoff-16, with those answered, failed clock slew again (266.16 ps) where a run buffer had been sized down
  for delay, and `scan_en` setup by 0.054 ns. Neither is in the release. Branch `leaves2` (`runs/clean-signoff-17.rst`)
  balances the bins, cuts only the leaves whose driver reads over 0.150 ns of slew at ss after the tree is built,
  puts the entry buffers back beside their pins and takes gate cloning out of the ECO. Its run clean-signoff-20
  (f917bdf) passed the partition and every own check, with all `core_clk` registers 6.338 to 7.019 ns at ss and clock
  slew at tt 114.74 ps, but the top failed slew at ss on six scan enable pins (1.552 ns against 1.5) after the ECO's
  third round. A fourth round on a copy of that database passed the top's sign-off; the branch then ran four
  (90a8859), with no clean run. The branch was kept only on the machine that ran it and is not in this repository;
  its steps are described in that run record. The SRAM station's leaves are not addressed there either.
- Runs do not repeat exactly at a fixed thread count, as this README's usage section assumed: the partition's
  detailed route came out one cell apart between runs of one commit (clean-signoff-17 to -20), and the top's
  placement and spare groups followed its views. On one such placement (clean-signoff-18) `spare-check` failed a
  history controller cell 460 um from its nearest spare group, against a reach of 400 um. The run-to-run difference
  is not traced; the reach miss came from a cell left over a macro by global placement, which the spare placement
  now counts (clean-signoff-23 had the same miss, `runs/clean-signoff-24.rst`).
  On the machine of clean-signoff-21 to -23, two runs of one commit at 8 and 6 threads gave equal figures at every
  stage that both reached, and release 1.3's commit gave release 1.3's partition figures again
  (`runs/clean-signoff-21.rst`).
- The core-reset part of the bench's test for the event crossing (`test=reset`, a core reset falling at every 0.5 ns
  of a `reg_clk` period) also passes on the RTL before the mend: the race between the toggles' clear and the mask
  needs wire delays, which the bench's zero-delay simulation has not. The fault was shown, and its absence after the
  mend, only by a module-level simulation with delays added to the two branches, which is not in the repository.
- A register read whose address is taken at the edge at which a core reset begins can return core-domain values
  (`FILL`, `WRITE_ADDR`, the lock registers, `OVERFLOWS`, `STATUS[10:8]`) with some bits old and some at their reset
  value, since the core reset clears them asynchronously; the interface page states it. No test reaches that edge.
- One case of the window rule's fault seen in simulation before the mend (hypothesis 3 with score 45 at address 191
  losing to hypothesis 1 with 43 at 192) was not reproduced by the bench from address 0 with the same steps; the
  bench's four out-of-order window segments cover results one and two samples late. The rewind engine's three-cycle wait after a capture restart is kept, though the mend of 49a1f74 would allow
  two.
- The scan enable reaches every scan flop through placement repair's `buf_2` and `buf_4` cells, about 1.1 ns a
  stage at ss along the band. In release 1.3 (clean-signoff-13) its worst functional path keeps +0.360 ns at ss
  (flat timing, `scan_en` to `u_island_1/u_resampler/_752_`); clean-signoff-12 missed by 0.333 ns on such paths.
  With the ECO upsizing every buffer of that tree (clean-signoff-14, not in the release) the worst kept +1.267 ns,
  but with the same upsizing clean-signoff-15 and -16 missed by 0.213 and 0.054 ns: placement repair's 1 to 2 mm
  nets on that tree move by tenths of a nanosecond in the ECO's routing. A planned buffer tree is not built yet.
- Sign-off's routing and DRC checks found met5 notches in clean-signoff-6 that the router's check passed. The ECO's
  last route session finds and reroutes such nets (`met5_notch_nets`); it found none in clean-signoff-7 or 8, and the
  reroute branch has run once, on a session made to find net4790 of clean-signoff-6 (`runs/clean-signoff-6.rst`).
- Release 1.0 still has the two rewind engine faults that commit 734f6c1 fixes: an abort against the end of a stream
  can send an error beat behind the last beat and reopen `rwd_req_ready` inside the next request, and a request
  checked in the third cycle after capture is enabled again can be served words of the discarded history when the
  restart's own sample completes a word. The interface page describes the fixed behaviour.
- The ECO's edit session judges its repairs on an estimate that leaves the wires of every rerouted and new net out,
  so a round can read far better than it routes: in clean-signoff-24 the first round read +0.173 ns and routed at
  -0.337 ns (without the output chain) and -0.166 ns (with it), and the second round read +0.150 ns and routed at
  -0.286 ns. The third round met timing once routed. No check bounds this gap; more rounds are the only remedy in
  the flow.
- The ECO's span rule (a clock net over 1,200 um is split) splits `reg_clk`'s upper tree again in its rounds
  (2,348, 1,439 and 1,348 um in clean-signoff-24; 1,202 and 1,355 um in clean-signoff-27), and each split moves the
  latency of every `reg_clk` register; in clean-signoff-24 the second round's tt hold miss on a `core_events` to
  `register_block` crossing came with one. The rule is kept, since the signed-off runs passed with it; it does not
  converge by itself.
- In clean-signoff-24 the output chain of `rwd_req_ready` ended 700 um short of its AND gate, and that last wire
  carried 33 antenna diodes; the third round's repair met timing around it. Ending the chain at the gate (commit
  649332a, reverted) was tried on a copy of the run's final database and its first round still routed at -0.130 ns;
  it is not in the release.
- The integration notes' generated tables (pins, supply feeds, scan chains, spare groups) and the specification's
  as-built bus plan and port budget tables are from the build of run clean-signoff-28 (b). The bus plan table names
  commit 62de8d2, the checkout in which it was generated; its flow files are those of 1fa2861.
- The pin-access stop (DRT-1231) came where a kept wire of a net was cut on one of its pins at a worker line of the
  router's first pass (`runs/drt-1231-1.rst`). The route and ECO stages now route such nets again before each
  incremental route, and the route-session retry loop stays as a guard. In clean-signoff-11 and again in
  clean-signoff-13 (the same databases up to the ECO) the ECO's edit session found one such net, and its first route
  session still stopped on another reset pin (`u_history_controller/_3311_/RESET_B`); the retry loop's second
  session routed the round. That stop was not traced. clean-signoff-14's ECO, on other databases, did not stop.
  In clean-signoff-27 the first route session of the first ECO round stopped on `u_island_3/u_queue/_1145_/RESET_B`
  before the restart and the second routed the round; after the restart no session stopped.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/cases/` | Self-checking top-level bench and its generated cases, and the partition's bench at its own ports (`tb/correlator_tb.sv`) |
| `model/` | Bit-accurate reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: shared procedures, stage scripts, and setup, floorplan, power grid, scan and clock files per block |
| `signoff/` | Sign-off configurations and the specification's limits |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
