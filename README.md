# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Routed layout of release 1.9: Metal2 to TopMetal1, bank column east, tables south-west, macros 2 um apart, spare groups boxed, the three in use in red (run r69)](runs/layout.png)

## Status

Release 1.9 (commit ccbac7b, run r69) is the current release. It mends
the layout of releases 1.3 to 1.8. The kit's SRAM layouts draw NWell,
Metal1, Metal2 and Metal4 up to their outline, and the frozen floorplan
abuts the backs of neighbouring bank sandwiches and the two tables, so
those layouts broke NW.b and M2.b along the two abutments of the bank
column and M1.b between the tables: 2,177 markers of the kit's decks on
the routed database (run r69). The ECO stage now ends by moving those
macros apart to 2 um, in a session of its own on the repaired database
(`flow/eco_spacing.tcl`, `flow/macro_spacing.tcl`). The function is
release 1.8's. The spacing stage adds, removes and moves no cell but fill,
and routes again 863 nets, those of the five moved macros and the wires in
their new ground. The later stages then placed one antenna diode fewer in
the saturation-flag ECO's own routing, so release 1.6's layout holds 69,230
placed cells against 69,231.

The sign-off command takes the kit's SRAMs as black boxes and judges no
rule between two of them or between a macro's drawn shapes and the
block's, so it passed the abutted layouts (run r66). That part of its DRC
stands in `signoff/pending` as a `tool:` row for every configuration, and
`make macro-edges` stands in for it: it runs the kit's main and extra decks
on strips along every macro edge of the four layouts and fails on any
marker that the macro alone does not give. It fails the routed database
and, in `make macro-edges-selftest`, abutted pairs of the kit's macros on
exactly NW.b, M1.b and M2.b, and finds no marker on any of the four
layouts of release 1.9.

Run r69 began in the development checkout with an empty build folder. `make
eco` rebuilt the routed database and the ECO, and `make signoff` at commit
ccbac7b then rebuilt the saturation-flag ECO (release 1.4), the spare stage
(release 1.5) and the input-held change (release 1.6) on the spaced layout
and gave `SIGNOFF PASS` for `signoff/flinders_cov.toml`,
`signoff/flinders_cov_status.toml`, `signoff/flinders_cov_spares.toml`,
`signoff/flinders_cov_input_held.toml` and
`signoff/flinders_cov_handoff.toml` (release 1.7's configuration, with the
kit's extra rules), with `record`, `frozen`, `equiv` and every goal among
the checks passed. The project's scan-shift, four-state, table-reset,
spare-reach, mask and metal-only checks passed as in r66. `make handoff`,
`make handoff-check` (48 of 48), `make handoff-compare`, `make
handoff-check-selftest` and `make chip-trial` built and checked the views,
and `.ci/run` in a clean clone of ccbac7b with an empty `HOME` passed in 16
minutes. The later commits change only documents and run records. Releases
1.8 (commit 8d31e72, run r68) and 1.7 (commit 542e487, run r66) and those
before them are superseded.

## Targets and results

The table gives each target of the specification, and each goal of
`signoff/flinders_cov_handoff.toml`, against the figure of release 1.9's
release run r69 (commit ccbac7b) on release 1.6's layout with the macros
spaced, and its views, with release 1.7's figure of run r66 (commit
542e487) and release 1.8's views of run r68 (commit 8d31e72) beside it.
Runs rNN, bNN, fNN and pNN are in `runs/README.rst`.

| Target | Specification or goal | r69, release 1.9 | r66, release 1.7 (views: r68, release 1.8) |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0, also on both netlists | 26.0, also on both netlists |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 on the patched RTL (`make held-lanes2`, in the CI trial of ccbac7b) | 39.0 on the patched RTL (`make held-lanes2`) |
| Matrix stream | 312 cycles | 312 | 312 |
| Bench on RTL and netlists | bit-exact, every run | every run passes on the patched RTL, the resynthesized and the final netlist | every run passes on the patched RTL, the resynthesized and the final netlist |
| Set over clear of the sticky flags | specification section 4.6 | proved on the patched RTL (`make held-priority`, in the CI trial of ccbac7b), and fails with the clear first | proved on the patched RTL (`make held-priority`), and fails with the clear first |
| Coverage, lines and branches | 90% | 99.82% lines, 98.42% branches | 99.82% lines, 98.42% branches |
| Mutants | 85% of 30, 70% of 20 control | 100.0%, 90.0% (survivors 102 and 109) | 100.0%, 90.0% (survivors 102 and 109) |
| Setup, every mode and corner | met; goal 0.364 ns (5%) | +0.477 ns (func, slow, bank 2's event register) | +0.478 ns (func, slow, bank 2's event register) |
| Setup at typical and fast, func | met | +1.789, +2.479 ns | +1.789, +2.479 ns |
| Setup, shift, slow | met | +2.400 ns | +2.400 ns |
| Hold, every mode and corner | met; goal 0.030 ns | +0.058 ns (func and shift, fast) | +0.058 ns (func and shift, fast) |
| Clock slew at typical | 150 ps; goal 135 ps | 94.6 ps | 94.6 ps |
| Cells added, removed, moved, resized; nets rerouted | goal: exactly 0 each | 0, 0, 0, 0; 0, every layer Metal1 to TopMetal2 unchanged (`frozen`) | 0, 0, 0, 0; 0, every layer Metal1 to TopMetal2 unchanged (`frozen`) |
| DRC, the kit's main and extra rules | clean | 862 rules, no marker; 65 minutes | 862 rules, no marker; 42 minutes in r62 |
| DRC along the macro edges, the kit's main and extra decks (`make macro-edges`) | clean | 0 markers on each of the four layouts | not run; 2,177 markers (NW.b, M1.b, M2.b) on the routed database before the spacing (r69) |
| LVS, antennas | clean | pass | pass |
| Density, the kit's rules, block alone | measured | not taken again | Activ 35.7%, Metal1 to Metal5 8 to 29% (r63); with the kit's fill Metal1 to Metal5 21 to 29%, TopMetal1 32% (r64) |
| Timing with the kit's fill grounded | goals above | not taken again | setup +0.444 ns, hold +0.060 ns (r64) |
| Antenna model of the abstract | every signal pin | 278 of 278, held to the netlist by `make handoff-check` | 278 of 278, held to the netlist by `make handoff-check` |
| Liberty models against sign-off's timing, `clk` to `mat_valid`, setup or hold of `snap_data[0]` | within 5 ps (`make handoff-check`) | 1.1 ps at most | 1.1 ps at most on release 1.8's views (r68, commit 8d31e72); release 1.7's views miss by 46 to 233 ps (r67) |
| Parasitic views against sign-off's | same capacitance | scaled as in release 1.8; totals not compared again | total equal to 1e-8 at slow and fast (r67) |
| Chip trial of the abstract | every item | 11 of 11 (`make chip-trial`) | 11 of 11 (`make chip-trial`): 278 pins routed clean, input flagged at 1.1x and cleared by a diode, values read, TopMetal2 straps on every like crossing |
| Scan chains shift | 8 chains | 8 of 8, 12,400 functional flip-flops and 3 spares in use (chains 0 and 7 at 1,681 and 670) | 8 of 8, 12,400 functional flip-flops and 3 spares in use (chains 0 and 7 at 1,681 and 670) |
| No control output unknown after reset | none | all known, status bit 45 read 0 through the ring | all known, status bit 45 read 0 through the ring |
| Cell area | goal: at most 1,474,336 um2 | 1,470,796 um2 | 1,470,802 um2 |
| Placed cells | about 33,000 planned | 69,230 placed | 69,231 placed |
| Static IR drop | 3% per rail | 0.08% (0.91 mV) | 0.08% (0.91 mV) |
| Power, sustained workload at typical | goal: at most 126.0 mW | 115.1 mW | 115.1 mW |
| Hand-off abstract and pin order | equal to release 1.3's | pin order equal; abstract equal but for its antenna statements (`make handoff-compare`) | pin order equal; abstract equal but for its antenna statements (`make handoff-compare`) |

Flat timing across a hierarchy does not apply, because the block is the only
level. The density rules fail on the block alone, filled or not, and are a
measurement here: a global density rule and the 800 um windows are judged on
the chip (integration notes section 8.1). The goals are the project's own,
set in `signoff/flinders_cov.toml` (release 1.3),
`signoff/flinders_cov_status.toml` (release 1.4),
`signoff/flinders_cov_spares.toml` (release 1.5),
`signoff/flinders_cov_input_held.toml` (release 1.6) and
`signoff/flinders_cov_handoff.toml` (release 1.7, release 1.6's margins)
with their reasons. The clock slew bar of 135 ps is set there under
`[limits]`, which the command accepts as a tighter bar. Releases 1.3's to
1.6's configurations passed in r69 too, on their own layouts.

## Release

`doc/release_notes.rst` gives what release 1.9 delivers, its release run
and those of releases 1.8 and 1.7, the margins at every corner and the
changes since releases 1.8, 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0, each
with the run that decided it. `doc/integration.rst` gives how to use the
views of release 1.9, the
antenna model and the chip wire that each input admits (section 10.5), the
fill that the chip may lay over the block and the density it must make up
(section 8.1), status bit 45, the spare list and the spares in use. `make
handoff` builds the views in `build/handoff` from the layout of the
input-held change (flow variant `input_held`), and `make handoff-compare`
holds its abstract and pin order to those of release 1.3's layout.
`HANDOFF_ODB` and `HANDOFF_GDS` name another layout, such as the spares'
layout of release 1.5.

## Macro spacing

Release 1.3's floorplan, sources and repair stay as they are. `make eco`
writes the repaired database to `build/flow/eco/repaired.odb`, and a second
OpenROAD session (`flow/eco_spacing.tcl`) moves apart every pair of macros
closer than 2 um (`flow/macro_spacing.tcl`). The shortfall is shared by the
room beyond each macro's far edge, each macro's Metal5 stripes and grid
vias go along, every grid via is checked against its pin and stripe, and
the moved macros' nets and any wire in their new ground are routed again.
The stages of releases 1.4 to 1.6 run on that layout unchanged.
`scripts/macro_edge_drc.py` stands in for the sign-off command's DRC on the
kit's macros (`flow/README.rst` section 11). The run record is
`runs/r69_macro_spacing.rst`.

## Hand-off additions of release 1.7

The layout, sources and configurations of releases 1.3 to 1.6 stay as they
are. `signoff/flinders_cov_handoff.toml` judges release 1.6's layout again
with the kit's extra rules (`[decks] extra_rules = true`), and its `[frozen]`
table keeps everything against release 1.6's final database written to DEF,
since the command refuses a start that is the final database's own file
(runs/r62). `scripts/handoff_antenna.py` writes the antenna model into the
abstract, walking each pin's wires layer by layer, and `make handoff-check`
holds its gate and diffusion areas to the netlist and the kit's abstracts.
`make chip-trial` places the abstract in a test top in OpenROAD
(`scripts/chip_trial.tcl`). `make fill-trial`, `make fill-odb` and `make
fill-signoff` fill a copy of the stream with the kit's filler and judge its
density, DRC, LVS and timing (`scripts/fill_trial.py`,
`signoff/flinders_cov_fill.toml`); the release stream stays unfilled. `make
held-priority` proves the set-over-clear priority of the sticky flags on the
patched RTL (`eco/input_held/priority.sv`). The plan was reviewed as DR-69
to DR-76, and the run records are `runs/r62_extra_rules.rst`,
`runs/r63_density.rst` (r63 and r64) and `runs/r65_chip_trial.rst`.

## Input-held flag

Release 1.5's layout, sources and scripts stay as they are, and `make
signoff` rebuilds them exactly. The flag's RTL, model and bench changes are
patches in `eco/input_held` on release 1.4's patched copy, which `make
held-sources` applies in `build/held_src`, with the cases of
`eco/input_held/cases.py`. The change itself is `eco/input_held/change.txt`,
run by the metal-only procedure `eco/spares/metal.tcl` as `make input-held`
on release 1.5's final database: each named pin leaves its tie net for the
named net, the changed nets are routed with guides on Metal2 to Metal4
while every other net keeps its wires, and nothing is placed. The plan is
specification section 5.2, reviewed as DR-61 to DR-68, and the run record
is `runs/r60_input_held.rst`.

## Spare cells

Release 1.4's RTL, patches, scripts and configuration stay as they are, and
`make signoff` rebuilds its layout exactly. The spare stage (`make spares`,
`eco/spares/spares.tcl`) works on release 1.4's final database in one
OpenROAD session. It places 106 groups, each of one scan flip-flop, eleven
gates and four tie cells (`eco/spares/mix.tcl`), on a 185 um lattice with
seven groups anchored at the bank loops, the ring, the status logic, the
scaler and the matrix output, and adds groups until every standard cell
lies within 190 um of a group's centre. Each group is packed into the free
sites that the fill marks, every input is tied low, only the tie nets are
routed, and the fill is placed again. `make spare-reach` measures the reach
on the layout, `make handoff` writes the spare list, and
`eco/spares/metal.tcl` is the metal-only procedure, tried by `make
metal-trial` with `eco/spares/trial.txt` on a copy that is not released.
The plan is specification section 5.1, reviewed as DR-53 to DR-60, and the
run record is `runs/r56_spares.rst`.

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
| `make ci` | the test command: cases, model tests, two-lane bench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the early sign-off, constraint and floorplan checks, the saturation-flag ECO's cases, patched model tests, two-lane runs and `signoff run --only lock,design,bench`, the spares' configuration's `signoff run --only lock,design`, the input-held flag's cases, patched model tests and `signoff run --only lock,design`, the proof of the flags' priority with its self-test, release 1.7's configuration's `signoff run --only lock,design` and the hand-off check's antenna cases |
| `make bench` | the bench on the RTL with Verilator, every run |
| `make place` | synthesis, floorplan and placement, with timing in `build/flow/reports` |
| `make gds` | the flow to the routed database and its layout stream |
| `make signoff` | everything from the checkout to the routed database, the timing run on it for the ECO's parasitics, the timing ECO and its layout stream (release 1.3's layout), the saturation-flag ECO on it (release 1.4's layout), the spare stage on that (release 1.5's layout) and the input-held change on that (release 1.6's layout), `signoff run` in full of each configuration on its layout as soon as it is built, release 1.6's layout with the kit's extra rules (release 1.7), the project's scan-shift, four-state and table-reset checks, the spare reach check and its self-test, the reach report, mask list and four-state status-bit check of release 1.6, the metal-only trial, and the kit's decks along the macro edges of the four layouts with their self-test |
| `make handoff`, `make handoff-check` | GDS, LEF with antenna model, antenna table, Liberty (slow, fast, derates included), netlist, SPEF (capacitance of each sign-off corner), SDC, pin order and spare list in `build/handoff`, and their check, which also runs `signoff run --only parasitics` of release 1.7's configuration into `build/handoff_signoff` to time two arcs of each model on the command's own layout copy and parasitics |
| `make handoff-compare` | the LEF and pin order of the hand-off's layout against those of release 1.3's layout, written by the same scripts into `build/handoff_start`, antenna statements set aside |
| `make handoff-antenna-selftest` | the hand-off check's antenna items on a two-pin case, undamaged and with its values taken out or changed |
| `make chip-trial` | the abstract (`CHIP_TRIAL_LEF`, default the hand-off's) in a test top: routing of every pin, antenna cases and the chip's TopMetal2 straps |
| `make handoff-frozen`, `make handoff-function` | release 1.6's final database as DEF, the start of release 1.7's `frozen`, and `signoff run --only lock,design` of release 1.7's configuration |
| `make fill-trial`, `make fill-odb`, `make fill-signoff` | the kit's filler on a copy of release 1.6's stream, its metal as grounded wires in a copy of the database, and the density, DRC, LVS and timing of both |
| `make held-priority`, `make held-priority-selftest` | the proof that an event wins over a clear in one cycle for the sticky flags, and the proof failing on a copy of the RTL whose clear wins |
| `make table-reset` | no asynchronous reset reaches a table macro's inputs |
| `make eco` | setup and hold repair on the routed database, timed on the parasitics of the command's timing run on it (`build/signoff_route`), then the macros spaced 2 um apart where the floorplan abuts them (`flow/macro_spacing.tcl`), written as the flow variant `eco` |
| `make macro-edges`, `make macro-edges-selftest` | the kit's main and extra DRC decks on strips along every macro edge of the four layouts, against the same strips of each macro alone, and the check failing on abutted macro pairs and passing them 2 um apart |
| `make eco-sources` | the saturation-flag ECO's patches (`eco/status_flags/*.patch`) applied to a copy of the RTL, bench and model in `build/eco_src` |
| `make eco-synth` | that RTL synthesized by the flow's settings, the reference of the ECO's equivalence check |
| `make status` | the saturation-flag ECO on the layout of `make eco`, written as the flow variant `status`, with the slack of start and result in `build/flow/status` |
| `make check-eco-cases`, `make eco-model`, `make eco-lanes2`, `make status-function` | the ECO's cases rebuilt from the patched model, the patched model's tests, its two-lane runs, and `signoff run --only lock,design,bench` of its configuration |
| `make spares` | the spare stage on the layout of `make status`, written as the flow variant `spares`, with its log in `build/flow/spares` |
| `make spare-reach`, `make spare-reach-selftest` | the distance of every standard cell to the nearest complete spare group, and the same check failing with one group taken out |
| `make metal-trial` | the metal-only procedure with `eco/spares/trial.txt` on a copy of the spares' layout (flow variant `metal_trial`), and its `frozen` check |
| `make scan-spares-selftest` | the scan trace counting a spare flip-flop whose scan enable leaves its tie net as functional and off the chains |
| `make spares-function` | `signoff run --only lock,design` of the spares' configuration |
| `make held-sources`, `make held-synth` | the input-held flag's patches (`eco/input_held/*.patch`) applied on release 1.4's patched copy in `build/held_src`, and that RTL synthesized by the flow's settings |
| `make input-held`, `make input-held-netlist` | the metal-only change `eco/input_held/change.txt` on the spares' layout, written as the flow variant `input_held`, and its netlist |
| `make check-held-cases`, `make held-model`, `make held-lanes2`, `make held-function` | the flag's cases rebuilt from the patched model, its model tests, its two-lane runs, and `signoff run --only lock,design` of its configuration |
| `make held-masks`, `make held-masks-selftest` | the layers whose shapes differ between release 1.5's and 1.6's layouts, and the comparison failing on a via it can't place |
| `make held-reach`, `make held-slews` | the complete spare groups and every cell's distance to one on release 1.6's layout, and the slew of the change's nets at slow |
| `make four-state-held`, `make four-state-held-selftest` | status bit 45 known after both resets, read through the ring, and the check failing with the flag's reset taken off |
| `make lane-report` | distance of each product lane's element, first-stage and output registers from each other and from the bank's capture registers, on a database (`LANE_ODB`) |
| `make long-nets` | nets over 100 um on the 200 worst setup paths at slow, with their length, driver and drive, on a database (`LONG_ODB`, `LONG_SPEF`) |
| `make repeater-table` | buffer drive against wire length at slow, where a buffer beside a drive-1 cell pays, and each spare cell's delay and slew on a wire |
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
OpenROAD-flow-scripts, Yosys, SymbiYosys, Verilator, KLayout, Python 3 with
pytest, and the IHP SG13G2 kit. Only `SIGNOFF PASS` from `signoff` is signed off.

## Open

- `signoff/pending` holds one `tool:` row: the command's DRC takes the
  kit's SRAMs as black boxes, so rules between two macros, or between a
  macro's drawn shapes and the block's, are judged only by `make
  macro-edges`. That check judges markers within 7 um of a macro edge, and
  leaves out the 24 `metal1_pin_Offgrid` markers that the kit's two table
  macros give alone. A DRC deck sees no short between nets, which
  LVS judges.
- The density and fill figures (runs r63 and r64) are release 1.7's layout
  and were not taken again on release 1.9's.
- Two mutants survive, and the bars are met. Survivor 102 (lane 2's
  `stage_last` stuck at 1) changes no output at the ports, because the
  drain token of lane 2 arrives in the same cycle as those of lanes 0 and 1
  (runs/f04). Survivor 108, numbered 109 on release 1.6's RTL
  (`access_read` stuck at 0 in the last-access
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
- The spares serve control and status fixes. The bank loops and the
  lanes are not to be fixed with them, since a fix through a group would
  leave bank 2's loop under the setup goal (specification section 5.1).
- Release 1.6 meets the spare use rules of specification section 5.1 only
  in part: bit 45 of the holding register is clocked from a `status_clk`
  leaf 49 um away (30 um is the rule, and no group lies nearer one),
  `_070661_` reaches 373 ps of slew at slow against the 300 ps bound of
  section 6.3, four wires run past the 200 um reach, and `snap_valid` now
  meets a register through four gates, which lengthens its setup arc in
  the slow Liberty model by about 0.74 ns (section 5.2, DR-63, DR-64). Every
  sign-off check passes with them.
- An event and a clear in one cycle are still not told apart from later
  events at the ports by any bench run. The priority is proved on the
  patched RTL instead (`make held-priority`, DR-68), and `equiv` proves the
  layout equal to that RTL. The proof reads the clock gate as a plain
  wire and samples the asynchronous reset at the clock. The release 1.4
  bench runs do not compare status bit 45, and the new runs hide it
  wherever the case builder can't tell that the sender was held off.
- On release 1.6's layout 523 standard cells lie farther than 200 um from
  a complete spare group, the farthest 259 um (`make held-reach`).
- The metal-only trial of release 1.5 is checked by `frozen` alone.
- The spare stage's legalizer moved a few packed cells by up to 24 um, and
  a group's cells spread over up to 81 um; the reach is measured to the
  centre of each group's cells. The free routing tracks around the groups
  were not counted.
- The loop group is left to the placer, and the capture and write registers
  too: set in front of their pins, they overflowed the channels' global
  route (r35 to r38).
- The RTL's cell count is about 1.5 times the planned 33,000; `make
  cell-table` gives the counts by kind at each stage.
- The block alone fails the kit's density rules on Metal1 to Metal5,
  TopMetal1 and TopMetal2, and with the kit's fill still on Metal1 to
  Metal5 and TopMetal2 (runs r63, r64). These are measurements: the chip's
  fill and windows decide (integration notes section 8.1).
- Timing with fill rests on a bound: the extractor reads no fill shapes,
  so the fill's metal was timed as grounded wires, which bounds setup;
  hold is taken as the worse of the unfilled and grounded runs (DR-74).
- `check_antennas` at the chip reads neither the partial areas of the
  abstract nor the layer of its gate areas (DR-69), so the chip must keep
  the antenna table's figure by rule (integration notes section 12). The
  chip trial did not check the design rules of its hand-laid case wires.
- Not run: the stricter antenna deck, and the extra rules on the filled
  copy (see the release notes, section 5).
