# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Routed layout of run r22: Metal2 to TopMetal1, bank column east, tables south-west](runs/layout.png)

The block is not signed off. The frozen RTL is routed to GDS (run r22) and
the whole `signoff run` on it (recorded in `runs/signoff.csv`) passes every
check but two: setup misses by 1.05 ns at the slow corner on the bank's
accumulate loop, with small hold misses on one scan path, and 37 SRAM
read-data pins drive more than their 64 fF. `signoff/pending` gives both
with their figures. DRC, LVS, antennas, the power grid, IR drop, crossings,
equivalence and the bench on the synthesized and final netlists pass.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that gave it. Runs rNN are in
`runs/README.rst`, and f03 is a function run of the sign-off command. Run r22
is the layout of commit 98831c3's flow (the banks mapped apart, the router's
layer derates); its sign-off figures come from the whole `signoff run` on it.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0, also on the final netlist | 98831c3, run r22 |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 | 80e9b4b, `make lanes2` |
| Matrix stream | 312 cycles | 312 | 98831c3, run r22 |
| Bench on RTL and netlists | bit-exact, every run | 6 of 6 runs pass on RTL, synthesized and final netlists, same-lag and workload included | 98831c3, run r22 |
| Coverage, lines and branches | 90% | 99.8% lines, 97.7% branches | 98831c3, run r22 |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 95.0% | 98831c3, run r22 |
| Table inputs without asynchronous reset | none | none (9 on the RTL before) | 23c9bd9, `make table-reset` |
| Core clock, setup at slow | 7.272 ns, met | -1.050 ns, TNS -75.26 ns, 173 endpoints (bank loop) | 98831c3, run r22 |
| Setup at typical and fast | met | +1.571 ns, +2.365 ns | 98831c3, run r22 |
| Hold, every corner | met | -0.027 ns at fast, -0.017 ns at typical, +0.004 ns at slow | 98831c3, run r22 |
| Shift mode, setup at slow | met | +1.476 ns | 98831c3, run r22 |
| Slew and capacitance | within Liberty | 37 SRAM outputs over 64 fF, 12 SRAM inputs over 0.595 ns | 98831c3, run r22 |
| Clock skew at port registers | within 3% of the period | 0.463 ns, passes | 98831c3, run r22 |
| Scan chains shift | 8 chains | 8 of 8, all 11,760 scan flip-flops on them | 98831c3, `make scan-shift` on r22's final netlist |
| No control output unknown after reset | none | all known | 98831c3, `make four-state` on r22's final netlist |
| Starting utilization | 53%, 1.6:1 | 52.90%, core 2397.60 x 1500.66 um | e803c74, run r13 |
| Placed cells | about 33,000 planned | 74,521 placed (50,106 synthesized, 11,760 flip-flops) | 98831c3, run r22 |
| Macros | eight, 720,000 um2 | eight, 720,269 um2 | 98831c3, run r22 |
| Global route | no overflow | 0 overflows | 98831c3, run r22 |
| Detailed route | clean | 0 violations | 98831c3, run r22 |
| DRC (main rules) | clean | 0 markers | 98831c3, run r22 |
| LVS | clean | pass | 98831c3, run r22 |
| Static IR drop | 3% per rail | 0.13% (1.57 mV) | 98831c3, run r22 |
| Power, sustained workload | none set | 153.6 mW | 98831c3, run r22 |

Flat timing across a hierarchy does not apply, because the block is the only
level. The DRC run leaves out the kit's extra rules, as a release of a block
of this size does (`[decks]` in the sign-off configuration).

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

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: cases, model tests, two-lane bench, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with the early sign-off, constraint and floorplan checks |
| `make bench` | the bench on the RTL with Verilator, every run |
| `make place` | synthesis, floorplan and placement, with timing in `build/flow/reports` |
| `make gds` | the flow to the routed database and its layout stream |
| `make signoff` | everything from the checkout to the layout stream, then `signoff run` in full and the project's scan-shift, four-state and table-reset checks |
| `make handoff`, `make handoff-check` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC and pin order in `build/handoff`, and their check |
| `make table-reset` | no asynchronous reset reaches a table macro's inputs |
| `make eco` | setup and hold repair on the routed database, timed on the last `signoff run`'s parasitics, written as the flow variant `eco` |
| `make picture`, `make layout-picture` | the placement and routed layout pictures in `runs/` |
| `make paths RUN=rNN` | the worst setup and hold path of each mode and corner from the last `signoff run`, in `runs/` |

`build/` holds every built file. The documents are in `doc/` (specification,
interface, design review, integration notes) and the run records in `runs/`.

Tools the project needs: the `signoff` sign-off command, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit. Only `SIGNOFF PASS` from `signoff` is signed off.

## Open

- Setup at the slow corner, -1.050 ns on the bank's accumulate loop (select,
  25-bit add, saturation, back to its register), TNS -75.26 ns. Mapping each
  bank on its own took the loop from -1.088 to -0.144 ns after the tree (r18
  against r20); the rest comes from wires and from the command's heavier
  parasitics, which read the loop 0.4 to 0.6 ns worse than the flow's own
  estimate. Runs r23 to r27 brought the command's parasitic scaling, repair
  margins and capture registers at their pins into the flow, and none of
  them routed: the bank channels overflowed in 80 to 160 places. The flow of
  record is r22's.
- Hold misses of up to 27 ps at fast and typical on a short raw-buffer scan
  path. The flow repairs hold at slow and fast only, with a margin of 50 ps
  on its lighter parasitics.
- 37 SRAM read-data pins over 64 fF and 12 SRAM data inputs over their
  slew limit, because placement draws the capture registers away from their
  pins. Five scan ports meet logic without a buffer.
- The ECO stage (`make eco`) has run once, on r22 with the command's
  parasitics: 27 cells resized, 161 delay cells added, every net routed again
  with no violation, and by the ORFS extraction afterwards setup -0.423 ns
  and hold +0.036 ns. No sign-off run has been made on its result, so it is
  not part of `make signoff` and the figures are estimates.
- Three of the drawn mutants survive, and the bars are met (runs/f03): the
  schedule read enable held on, which costs only power, and two changes to
  the read data field of the last access, which is written again before any
  capture can read it. No test was found that sees them at the ports, and
  none was proved equal.
- The RTL's cell count is about 1.5 times the planned 33,000 (50,106 cells
  synthesized); the specification's size section gives the figures.
