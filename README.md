# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Routed layout of run r55, the release run of release 1.4: Metal2 to TopMetal1, bank column east, tables south-west](runs/layout.png)

## Status

Release 1.4 (commit 8c2332e, run r55) is the signed-off release. It adds two
sticky status flags, `sat_output` (bit 43) and `sat_sum` (bit 44), made as
an ECO on release 1.3's routed layout: 54 cells added, 165 nets rerouted,
and release 1.3's pins, outline, placement and clock tree kept. Its release
run, one `make signoff` in a clean checkout of commit 8c2332e at seven
threads, rebuilt release 1.3's layout, ran the ECO on it and gave `SIGNOFF
PASS` for both `signoff/flinders_cov.toml` (release 1.3's layout) and
`signoff/flinders_cov_status.toml` (the ECO's layout), with `record`,
`frozen`, `equiv` and every goal among the checks passed. The first
invocation's sign-off of the ECO's layout was ended by the kernel for want
of memory, with other runs beside it; a second `make signoff` in the same
checkout rebuilt nothing and passed (`runs/r55_release.rst`). `signoff run
signoff/flinders_cov_status.toml --release` in the same checkout gave
`SIGNOFF PASS` too, and `make handoff`, `make handoff-check` and `make
handoff-compare` built the views and found the abstract and pin order equal
to release 1.3's. The project's scan-shift, four-state and table-reset
checks passed on both layouts. `runs/signoff.csv` holds the figures of the
candidate run r54, which `record` compared. Release 1.3 (commit 1460252,
run r51) and the releases before it are superseded.

## Targets and results

The table gives each target of the specification, and each goal of the ECO
in `signoff/flinders_cov_status.toml`, against the figure of the release run
r55 (commit 8c2332e) on the ECO's layout, with release 1.3's figure in the
same run on its own layout, which is r51's rebuilt. Runs rNN, bNN, fNN and
pNN are in `runs/README.rst`.

| Target | Specification or goal | r55, release 1.4 | r55, release 1.3 |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0, also on both netlists | 26.0 |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 on the patched RTL (`make eco-lanes2`, commit 8c2332e) | 39.0 (`make lanes2`) |
| Matrix stream | 312 cycles | 312 | 312 |
| Bench on RTL and netlists | bit-exact, every run | every run passes on the patched RTL, the resynthesized and the ECO's final netlist | every run on the RTL and both netlists |
| Saturation flags | set, cleared and reset as specified | runs `status_output`, `status_sum`, `status_clear`, `status_lanes2` and the three limiting runs expected again pass | -- |
| Coverage, lines and branches | 90% | 99.82% lines, 98.42% branches | 99.82%, 98.39% |
| Mutants | 85% of 30, 70% of 20 control | 100.0%, 90.0% (survivors 102 and 108) | 100.0%, 90.0% |
| Table inputs without asynchronous reset | none | none | none |
| Setup, every mode and corner | met; goal 0.364 ns (5%) | +0.478 ns (func, slow, bank 2's new event register) | +0.575 ns |
| Setup at typical and fast, func | met | +1.789, +2.479 ns | +1.790, +2.480 ns |
| Setup, shift, slow | met | +2.400 ns | +2.401 ns |
| Hold, every mode and corner | met; goal 0.030 ns | +0.058 ns (func and shift, fast) | +0.058 ns |
| Removal of `rst_n`, shift, fast | met | +0.216 ns | +0.216 ns |
| Slew, capacitance and fanout | within Liberty and 8 | within, at every corner | within |
| Clock slew at typical | 150 ps; goal 135 ps | 94.6 ps | 94.6 ps |
| Clock skew at port registers, slow | within 3% of the period or 500 ps (func), 1,200 ps (shift) | 0.343 ns in func, 0.572 ns in shift | the same |
| ECO: cells added | goal: at most 120, twice the estimate | 54 (none removed, resized or moved) | -- |
| ECO: nets rerouted | reported | 165 | -- |
| ECO: stage time | reported | 17 minutes (21 in the candidate run r54), against about 80 for the flow to release 1.3's layout | -- |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the 10 new registers' clock pins | unchanged | -- |
| Scan chains shift | 8 chains | 8 of 8, all 12,400 scan flip-flops on them | 8 of 8, 12,390 |
| No control output unknown after reset | none | all known | all known |
| Starting utilization | 53%, 1.6:1 | 52.90%, core 2397.60 x 1500.66 um (commit e803c74, r13) | same |
| Cell area | goal: at most 1,474,336 um2 | 1,446,184 um2 | 1,444,946 um2 |
| Placed cells | about 33,000 planned | 67,535 placed | 67,465 (48,224 synthesized, 12,390 flip-flops) |
| Macros | eight, 720,000 um2 | eight, 720,269 um2 | same |
| Global route | no overflow | 0 overflows | 0 |
| Detailed route | clean | 0 violations, also after the ECO | 0 |
| DRC (main rules) | clean | 0 markers | 0 |
| LVS, antennas | clean | pass | pass |
| Static IR drop | 3% per rail | 0.08% (0.91 mV) | 0.08% |
| Power, sustained workload at typical | goal: at most 126.0 mW | 115.1 mW: clock 18.0, sequential 33.2, combinational 15.1, SRAMs 48.8 | 115.0 mW |
| Hand-off abstract and pin order | equal to release 1.3's | equal (`make handoff-compare`) | -- |

Flat timing across a hierarchy does not apply, because the block is the only
level. The DRC run leaves out the kit's extra rules and the density check, as
a release of a block of this size does (`[decks]` in the sign-off
configurations). The goals are the project's own, set in
`signoff/flinders_cov.toml` (release 1.3) and
`signoff/flinders_cov_status.toml` (the ECO, the same margins) with their
reasons. The clock slew bar of 135 ps
is set there under `[limits]`, which the command accepts as a tighter bar.

## Release

`doc/release_notes.rst` gives what release 1.4 delivers, its release run,
its margins at every corner and the changes since releases 1.3, 1.2, 1.1
and 1.0, each with the run that decided it. `doc/integration.rst` gives how
to use the views of release 1.4 and the status bits that it adds. `make
handoff` rebuilds the views in `build/handoff` from the ECO's layout of
`make signoff`, and `make handoff-compare` holds its abstract and pin order
to those of release 1.3's layout.

## Saturation-flag ECO

Release 1.3's RTL, bench, model, constraints and flow scripts are frozen,
and `make signoff` rebuilds its layout exactly. The flags are patches in
`eco/status_flags` (`rtl.patch`, `model.patch`, `tb.patch`), which `make
eco-sources` applies to a copy in `build/eco_src`, with the cases of
`eco/status_flags/cases.py` and the sign-off configuration
`signoff/flinders_cov_status.toml`. The ECO stage (`make status`) works on
release 1.3's final database in three OpenROAD sessions: `eco.tcl` makes the
new cells with the register names of the resynthesized RTL, reads each
loop's limit nets (found by `taps.py` in release 1.3's netlist) through
buffers of their own, stitches the new registers into their clocks' chains,
places them in free sites with every other cell locked and routes the
changed nets; `report.tcl` extracts the result and times the new inputs'
hold in both modes; `finish.tcl` adds delay cells where needed and the fill.
The run record is `runs/r54_status_eco.rst`.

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
| `make handoff-compare` | the LEF and pin order of the ECO's layout against those of release 1.3's layout, written by the same scripts into `build/handoff_start` |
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
- Release 1.3's worst setup path at slow, in the scaler's multiplier,
  passes a hold delay cell (`sg13g2_dlygate4sd3_1`, 0.70 ns) and drive-1
  buffers between its first register and its logic (`runs/r51_paths.rst`).
- 2,415 drive-1 cells still drive nets over 100 um in r49, whose flow
  release 1.3 keeps. 1,602 are registers under 200 um, which the drive rule
  leaves at drive 1 for area, and most others are `sg13g2_buf_1` that the
  repair placed after the last drive rule, or delay cells (runs/r49).
- The saturation flags report a limit since the last clear, not which
  matrix holds it, and an event between a read and a clear is lost
  (DR-46). Software can't tell release 1.3 from 1.4 by status while nothing
  is limited (DR-52).
- The ECO's path into bank 2's event register sets the setup margin,
  +0.478 ns against the goal of 0.364 ns. Bank 0's event register is
  stitched ahead of a register on another clock leaf; its shift link holds
  +0.189 ns at fast on the ECO's extraction (runs/r54_status_eco.rst).
- The patched model's own tests (112) were run by hand on
  `build/eco_src/model` and passed; continuous integration runs the frozen
  model's tests and the cases that the patched model writes, not its tests.
- The loop group is left to the placer, and the capture and write registers
  too: set in front of their pins, they overflowed the channels' global
  route (r35 to r38).
- The RTL's cell count is about 1.5 times the planned 33,000; `make
  cell-table` gives the counts by kind at each stage.
- Not run: the kit's extra DRC rules, the density check and the stricter
  antenna deck (see the release notes, section 5).
