# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Routed layout of run r51, the release run of release 1.3: Metal2 to TopMetal1, bank column east, tables south-west](runs/layout.png)

## Status

Release 1.3 (commit 1460252, run r51) is the signed-off release. It wins
back timing margin at the clock, outline, function and interface of release
1.2. Its release run, one `make signoff` in a clean checkout of commit
1460252 at seven threads, gave `SIGNOFF PASS`, with `record` and every goal
of release 1.3 in `signoff/flinders_cov.toml` among the checks passed, and
`signoff run --release` in the same checkout gave `SIGNOFF PASS` too. `make
handoff` and `make handoff-check` built and checked the views there. The
project's scan-shift, four-state and table-reset checks passed on r51.
`runs/signoff.csv` holds the figures of the candidate run r50, which
`record` compared. Release 1.2 (commit 6818fd4, run r46), release 1.1
(commit d52217f, run r45) and release 1.0 (commit 107c435, run r41) are
superseded.

## Targets and results

The table gives each target of the specification, and each goal of release
1.3, against the figure of the release run r51 (commit 1460252), with
release 1.2's run r46 (commit 6818fd4) beside it. Runs rNN, bNN, fNN and pNN
are in `runs/README.rst`.

| Target | Specification or goal | r51, release 1.3 | r46, release 1.2 |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0, also on both netlists | 26.0 |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 (`make lanes2`, commit d34d5da) | 39.0 |
| Matrix stream | 312 cycles | 312 | 312 |
| Bench on RTL and netlists | bit-exact, every run | every run passes on the RTL, the synthesized and the final netlist | 9 of 9 on all three |
| Coverage, lines and branches | 90% | 99.82% lines, 98.39% branches | 99.81%, 98.39% |
| Mutants | 85% of 30, 70% of 20 control | 100.0%, 90.0% (survivors 102 and 108) | 96.7%, 90.0% |
| Table inputs without asynchronous reset | none | none | none |
| Setup, every mode and corner | met; goal 0.364 ns (5%) | +0.575 ns (func, slow) | +0.166 ns |
| Setup at typical and fast, func | met | +1.790, +2.480 ns | +1.666, +2.397 ns |
| Setup, shift, slow | met | +2.401 ns | +1.433 ns |
| Hold, every mode and corner | met; goal 0.030 ns | +0.058 ns (func and shift, fast) | +0.007 ns (shift, fast) |
| Removal of `rst_n`, shift, fast | met | +0.216 ns | +0.007 ns |
| Slew, capacitance and fanout | within Liberty and 8 | within, at every corner | within |
| Clock slew at typical | 150 ps; goal 135 ps | 94.6 ps | 144.1 ps |
| Clock skew at port registers, slow | within 3% of the period or 500 ps (func), 1,200 ps (shift) | 0.343 ns in func, 0.572 ns in shift | 0.528 ns |
| Clock tree levels, insertion at slow | reported | 19 levels, 2.664 ns | 26 levels, 3.256 ns |
| Delay cells at SRAM inputs | none | none (`make clock-report`, clock tree stage) | none |
| Scan chains shift | 8 chains | 8 of 8, all 12,390 scan flip-flops on them | 8 of 8 |
| No control output unknown after reset | none | all known | all known |
| Starting utilization | 53%, 1.6:1 | 52.90%, core 2397.60 x 1500.66 um (commit e803c74, r13) | same |
| Cell area | goal: at most 1,474,336 um2 | 1,444,946 um2 | 1,474,336 um2 |
| Utilization in the frozen outline | reported | 60.2% of the core | 61.0% |
| Placed cells | about 33,000 planned | 67,465 placed (48,224 synthesized, 12,390 flip-flops) | 72,838 (51,591 synthesized) |
| Macros | eight, 720,000 um2 | eight, 720,269 um2 | same |
| Global route | no overflow | 0 overflows | 0 |
| Detailed route | clean | 0 violations, also after the ECO | 0 |
| DRC (main rules) | clean | 0 markers | 0 |
| LVS, antennas | clean | pass | pass |
| Static IR drop | 3% per rail | 0.08% (0.91 mV) | 0.09% |
| Power, sustained workload at typical | goal: at most 126.0 mW | 115.0 mW: clock 18.0, sequential 33.2, combinational 15.1, SRAMs 48.8 | 120.2 mW |
| Drive-1 cells on nets over 100 um | reported | 2,415 in r49, the same flow (1,602 registers under 200 um) | 7,893 |

Flat timing across a hierarchy does not apply, because the block is the only
level. The DRC run leaves out the kit's extra rules and the density check, as
a release of a block of this size does (`[decks]` in the sign-off
configuration). The goals of release 1.3 are the project's own, set in
`signoff/flinders_cov.toml` with their reasons. The clock slew bar of 135 ps
is set there under `[limits]`, which the command accepts as a tighter bar.

## Release

`doc/release_notes.rst` gives what release 1.3 delivers, its release run,
its margins at every corner and the changes since releases 1.2, 1.1 and
1.0, each with the run that decided it. `doc/integration.rst` gives how to
use the views of release 1.3. `make handoff` rebuilds the views in
`build/handoff` from the layout of `make signoff`.

## RTL freeze and outline

The RTL is frozen at commit 80e9b4b (files under `rtl/`). From here, an RTL
change needs a reason from a report, a review or a failing test. The outline
comes from the synthesized netlist of that RTL after scan replacement, with
the mapper's buffers taken out, plus the eight macros, at 53% and 1.6:1
(run r13):

| Item | Value |
|---|---|
| Standard-cell area | 1,183,162 um2 |
| Macro area | 720,269 um2 |
| Core | 2397.60 x 1500.66 um |
| Die | 2417.76 x 1523.34 um |
| Utilization | 52.90% |

Since run r20 each scatter-add bank is mapped by ABC on its own, a flow
setting that leaves the RTL as it is. Its 527 extra cells do not move the
outline, which stays at the size above.

The bank pipeline was revised after freeze, because every failing endpoint
of the routed layouts lay in a bank's accumulate loop, whose end registers
belonged to the macros' pin rows. The capture registers now sit at the
read-data pins, an operand register and a 2:1 select feed the loop, and a
write register at the write-data pins drives port B, with the bypass over
the products one to five cycles older (specification section 6.1, review
findings DR-19 to DR-29). The revision adds about 660 flip-flops. The tie
cells are shared up to their fanout limit (770 in place of 6,155, 39,082 um2
less, run r33), and the outline stays at its frozen size.

For release 1.3 the product lanes were rewritten after the routed layouts
put every worst path inside them (runs p05 and r47). Each part of
`a * conj(b)` is now one carry-save array reduced to a sum and a carry
vector in stage 1 and added in stage 2, with the same function, ports and
latency (specification section 6.4, review findings DR-41 to DR-45). A lane
holds 53 fewer registers and a quarter less area (run r48).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: cases, model tests, two-lane bench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the early sign-off, constraint and floorplan checks, and the saturation-flag ECO's cases, two-lane runs and `signoff run --only lock,design,bench` |
| `make bench` | the bench on the RTL with Verilator, every run |
| `make place` | synthesis, floorplan and placement, with timing in `build/flow/reports` |
| `make gds` | the flow to the routed database and its layout stream |
| `make signoff` | everything from the checkout to the routed database, the timing run on it for the ECO's parasitics, the timing ECO and its layout stream (release 1.3's layout), the saturation-flag ECO on it (release 1.4's layout), then `signoff run` in full of each configuration on its layout and the project's scan-shift, four-state and table-reset checks on both |
| `make handoff`, `make handoff-check` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC and pin order in `build/handoff`, and their check |
| `make table-reset` | no asynchronous reset reaches a table macro's inputs |
| `make eco` | setup and hold repair on the routed database, timed on the parasitics of the command's timing run on it (`build/signoff_route`), written as the flow variant `eco` |
| `make eco-sources` | the saturation-flag ECO's patches (`eco/status_flags/*.patch`) applied to a copy of the RTL, bench and model in `build/eco_src` |
| `make eco-synth` | that RTL synthesized by the flow's settings, the reference of the ECO's equivalence check |
| `make status` | the saturation-flag ECO on the layout of `make eco`, written as the flow variant `status`, with the slack of start and result in `build/flow/status` |
| `make check-eco-cases`, `make eco-lanes2`, `make status-function` | the ECO's cases rebuilt from the patched model, its two-lane runs, and `signoff run --only lock,design,bench` of its configuration |
| `make lane-report` | distance of each product lane's element, first-stage and output registers from each other and from the bank's capture registers, on a database (`LANE_ODB`) |
| `make long-nets` | nets over 100 um on the 200 worst setup paths at slow, with their length, driver and drive, on a database (`LONG_ODB`, `LONG_SPEF`) |
| `make repeater-table` | buffer drive against wire length at slow, and where a buffer beside a drive-1 cell pays |
| `make scaler-cycles` | cycles of one readout for six weight tables, the scaler alone |
| `make bank-report`, `make channel-usage` | distance of the bank's capture and write registers to their pins and the loop registers' box, and each bank channel's global-route usage |
| `make clock-report` | clock arrival and skew by group of sinks at both corners, tree cells by level and size, and delay cells by what they drive |
| `make power-report` | the workload's power at typical by group on a flow database (`POWER_STAGE`, default `4_cts`), with the activity of the last sign-off power check, and the clock tree's cells and area |
| `make gate-shares` | the share of workload cycles in which each clock gate is open, from the same activity |
| `make cell-table` | cells by kind at each stage, from synthesis to the ECO, in `runs/cells.rst` |
| `make rc-fit` | the layer RC of `flow/rc.tcl`, fitted net by net to the sign-off command's extraction of a routed run |
| `make picture`, `make layout-picture` | the placement and routed layout pictures in `runs/` |
| `make paths RUN=rNN` | the worst setup and hold path of each mode and corner from the last `signoff run`, in `runs/` |

The flow runs at seven threads unless `NUM_CORES` is given. The placer, the
tree builder and the router repeat their results only at one thread count, so
the signed-off layout is rebuilt at seven.

`build/` holds every built file. The documents are in `doc/` (specification,
interface, design review, integration notes) and the run records in `runs/`.

Tools the project needs: the `signoff` sign-off command, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit. Only `SIGNOFF PASS` from `signoff` is signed off.

## Open

- Two mutants survive, and the bars are met. Survivor 102 (lane 2's
  `stage_last` stuck at 1) changes no output at the ports, because the
  drain token of lane 2 arrives in the same cycle as those of lanes 0 and 1
  (runs/f04). Survivor 108 (`access_read` stuck at 0 in the last-access
  register) changes only the read's data field in the cycle of the update,
  which the table's read data overwrites one cycle later (runs/f02).
- The product lanes are still spread by the placer: in r49 a lane's first
  stage lies up to 683 um from its second and the second up to 1,265 um
  from the bank's capture registers (`make lane-report`). Neither a region
  (run p03, the placer diverged) nor a box at the bank's mouth (run p04,
  0.3 ns worse at the clock tree) held them. The crossing was not
  registered in the RTL. The carry-save form of the lanes (section 6.4)
  took them out of the 200 worst paths instead, which is the cause that the
  path reports of r46 and r47 gave.
- The worst setup path at slow, in the scaler's multiplier, passes a hold
  delay cell (`sg13g2_dlygate4sd3_1`, 0.70 ns) and drive-1 buffers between
  its first register and its logic (`runs/r51_paths.rst`). It meets the
  goal, and it is where more margin would come from.
- 2,415 drive-1 cells still drive nets over 100 um in r49, whose flow
  release 1.3 keeps. 1,602 are registers under 200 um, which the drive rule
  leaves at drive 1 for area, and most others are `sg13g2_buf_1` that the
  repair placed after the last drive rule, or delay cells (runs/r49).
- The loop group is left to the placer, and the capture and write registers
  too: set in front of their pins, they overflowed the channels' global
  route (r35 to r38).
- The RTL's cell count is about 1.5 times the planned 33,000; `make
  cell-table` gives the counts by kind at each stage.
- Not run: the kit's extra DRC rules, the density check and the stricter
  antenna deck (see the release notes, section 5).
