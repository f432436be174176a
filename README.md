# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Routed layout of run r46, the release 1.2 run: Metal2 to TopMetal1, bank column east, tables south-west](runs/layout.png)

## Status

Release 1.2 (tag `v1.2`, commit 6818fd4) is signed off at 120.2 mW on the
bench's sustained workload, against 162.3 mW for release 1.1 and a goal of
146 mW. Its release run, r46, is one `make signoff` at seven threads in a
clean checkout of that commit with an empty build folder. That run passed
every check but `record`, whose figures had moved with the power, and
`mutants`, whose bench did not start once (a file still held open by the
command, `runs/r46_power.rst`). In the same checkout `signoff run
--record` renewed `runs/signoff.csv` and gave `SIGNOFF PASS`, and `signoff
run --release` passed under the release bars. The project's scan-shift,
four-state and table-reset checks passed, and the hand-off views passed
`make handoff-check`. `signoff/pending` is empty. Release 1.1 (commit
d52217f, tag `v1.1`, run r45) and release 1.0 (commit 107c435, tag `v1.0`)
are superseded.

## Targets and results

The table gives each target of the specification against the figure of the
release run r46 at commit 6818fd4, unless another run is named. Runs rNN,
bNN and pNN are in `runs/README.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0, also on both netlists | 6818fd4, r46 |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 | 6818fd4, `make lanes2` |
| Matrix stream | 312 cycles | 312 | 6818fd4, r46 |
| Bench on RTL and netlists | bit-exact, every run | 9 of 9 runs pass on the RTL, the synthesized and the final netlist, same-lag and workload included | 6818fd4, r46 |
| Coverage, lines and branches | 90% | 99.81% lines, 98.39% branches | 6818fd4, r46 |
| Mutants | 85% of 30, 70% of 20 control | 96.7%, 90.0% (survivors 31, 102 and 108) | 6818fd4, r46 |
| Table inputs without asynchronous reset | none | none | 6818fd4, r46 |
| Core clock, setup at slow | 7.272 ns, met | +0.166 ns | 6818fd4, r46 |
| Setup at typical and fast | met | +1.666 ns, +2.397 ns | 6818fd4, r46 |
| Hold, every corner | met | +0.246 ns at slow, +0.138 ns at typical, +0.056 ns at fast; shift +0.007 ns at fast | 6818fd4, r46 |
| Shift mode, setup at slow | met | +1.433 ns | 6818fd4, r46 |
| Slew, capacitance and fanout | within Liberty | within, at every corner (SRAM read pins included) | 6818fd4, r46 |
| Clock slew at typical | 150 ps | 144.1 ps | 6818fd4, r46 |
| Clock skew at port registers | within 3% of the period | 0.528 ns, passes | 6818fd4, r46 |
| Delay cells at SRAM inputs | none | none | 6818fd4, r46, `make clock-report` |
| Scan chains shift | 8 chains | 8 of 8, all 12,549 scan flip-flops on them | 6818fd4, r46 |
| No control output unknown after reset | none | all known | 6818fd4, r46 |
| Starting utilization | 53%, 1.6:1 | 52.90%, core 2397.60 x 1500.66 um | e803c74, r13 |
| Utilization in the frozen outline | reported | 61.0% of the core | 6818fd4, r46 |
| Placed cells | about 33,000 planned | 72,838 placed (51,591 synthesized, 12,549 flip-flops) | 6818fd4, r46 |
| Macros | eight, 720,000 um2 | eight, 720,269 um2 | 6818fd4, r46 |
| Global route | no overflow | 0 overflows | 6818fd4, r46 |
| Detailed route | clean | 0 violations, also after the ECO | 6818fd4, r46 |
| DRC (main rules) | clean | 0 markers | 6818fd4, r46 |
| LVS | clean | pass | 6818fd4, r46 |
| Antennas | clean | pass | 6818fd4, r46 |
| Static IR drop | 3% per rail | 0.09% (1.08 mV) | 6818fd4, r46 |
| Power, sustained workload at typical | at most 146.0 mW (goal of release 1.2) | 120.2 mW: clock 17.9, sequential 34.7, combinational 18.8, SRAMs 48.8 | 6818fd4, r46 |

Flat timing across a hierarchy does not apply, because the block is the only
level. The DRC run leaves out the kit's extra rules and the density check, as
a release of a block of this size does (`[decks]` in the sign-off
configuration). The power goal is the project's own, set in
`signoff/flinders_cov.toml` at 10% below release 1.1.

## Release

`doc/release_notes.rst` gives what release 1.2 delivers, its release run,
its margins at every corner and the changes since releases 1.1 and 1.0.
`doc/integration.rst` gives how to use the views. `make handoff` rebuilds
the views in `build/handoff` from the layout of `make signoff`.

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

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: cases, model tests, two-lane bench, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with the early sign-off, constraint and floorplan checks |
| `make bench` | the bench on the RTL with Verilator, every run |
| `make place` | synthesis, floorplan and placement, with timing in `build/flow/reports` |
| `make gds` | the flow to the routed database and its layout stream |
| `make signoff` | everything from the checkout to the routed database, the timing run on it for the ECO's parasitics, the ECO and its layout stream, then `signoff run` in full on the ECO's layout and the project's scan-shift, four-state and table-reset checks |
| `make handoff`, `make handoff-check` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC and pin order in `build/handoff`, and their check |
| `make table-reset` | no asynchronous reset reaches a table macro's inputs |
| `make eco` | setup and hold repair on the routed database, timed on the parasitics of the command's timing run on it (`build/signoff_route`), written as the flow variant `eco` |
| `make lane-report` | distance of each product lane's element, first-stage and output registers from each other and from the bank's capture registers, on a database (`LANE_ODB`) |
| `make long-nets` | nets over 100 um on the 200 worst setup paths at slow, with their length, driver and drive, on a database (`LONG_ODB`, `LONG_SPEF`) |
| `make repeater-table` | buffer drive against wire length at slow, and where a buffer beside a drive-1 cell pays |
| `make scaler-cycles` | cycles of one readout for three weight tables, the scaler alone |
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

- Three mutants survive, and the bars are met. Survivor 31 holds the
  schedule table's read enable on, which reads words that no stage uses and
  changes only the macro's power (runs/r46_power.rst). Survivor 102 (lane
  2's `stage_last` stuck at 1) changes no output at the ports, because the
  drain token of lane 2 arrives in the same cycle as those of lanes 0 and 1
  (runs/f04). Survivor 108 (`access_read` stuck at 0 in the last-access
  register) changes only the read's data field in the cycle of the update,
  which the table's read data overwrites one cycle later (runs/f02).
- The clock slew at typical is 144.1 ps against 150 ps, and hold in shift
  mode at the fast corner is met by 0.007 ns (r46). Both have little room
  for a later change of the tree.
- Design repair leaves chains of `sg13g2_buf_1` on long nets, and no flow
  setting yet keeps the weakest buffers off them (runs/r45_paths.rst).
  Repair without `sg13g2_buf_1` took out only 310 of 8,616, since most come
  from synthesis and the earlier buffering, and was not taken (run p02).
- Review finding DR-40 is open: the specification's 112 cycles for the
  46-hole table are the RTL's own count, and a hand count from the pass 2
  start rule gives 110.
- The loop group is left to the placer, and the capture and write registers
  too: set in front of their pins, they overflowed the channels' global
  route (r35 to r38).
- The ECO works on the sign-off command's parasitics and repairs setup with
  a margin of 0.3 ns, because the flow's own extraction has read setup up
  to 0.1 ns better than the command after routing (r45).
- The RTL's cell count is about 1.5 times the planned 33,000 (51,591 cells
  synthesized, 72,838 placed); `make cell-table` gives the counts by kind at
  each stage.
