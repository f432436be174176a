# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Routed layout of run r11: Metal2 to TopMetal1, bank column east, tables south-west](runs/layout.png)

The block is not signed off. The RTL is frozen, and the outline is set from
its synthesized netlist. The routed layout of the frozen RTL (run r16) was
still being built when this state was recorded, so no whole `signoff run`
has been made yet; `signoff/pending` lists every check that waits for it.
The earlier routed layout of r11 passed the sign-off command's placement,
macros, grid, routing, antenna and LVS checks, with setup 0.44 ns short at the
slow corner on the bank's accumulate loop.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that gave it. Runs rNN are in
`runs/README.rst`, and f02 and f03 are function runs of the sign-off command.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0 | b204a59, run f03 |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 | 80e9b4b, `make lanes2` |
| Matrix stream | 312 cycles | 312 | b204a59, run f03 |
| Bench on RTL | bit-exact, every run | 6 of 6 runs pass | b204a59, run f03 |
| Coverage, lines and branches | 90% | 99.8% lines, 97.7% branches | b204a59, run f03 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | b204a59, run f03 |
| Table inputs without asynchronous reset | none | none (9 on the RTL before) | 23c9bd9, `make table-reset` |
| Core clock, setup at slow, routed | 7.272 ns | WNS -0.44 ns, TNS -12.20 ns, flow's extraction | 03c5fd8, run r11 |
| Hold, routed | met at slow and fast | WNS -0.05 ns, a ring update path | 03c5fd8, run r11 |
| Setup after the clock tree, frozen RTL | met | WNS -0.942 ns, TNS -67.34 ns; -0.818 ns after repair at global route | b204a59, run r16 |
| Scan chains shift | 8 chains | 8 of 8 (1,573 to 1,581 core, 667 ring), all 11,724 scan flip-flops on them | 34771f2, `make scan-shift` on the placement of r17 |
| No control output unknown after reset | none | all known (on r16's tree `scan_out` bits 0, 3, 4 and 5 were unknown) | 34771f2, `make four-state` on the placement of r17 |
| Starting utilization | 53%, 1.6:1 | 52.90%, core 2397.60 x 1500.66 um | e803c74, run r13 |
| Placed cells | about 33,000 planned (66,000 limit on synthesis) | 37,827 logic, 6,155 ties and 11,724 scan flip-flops synthesized | e803c74, run r13 |
| Macros | eight, 720,000 um2 | eight, 720,269 um2 | e803c74, run r13 |
| Global route | no overflow | 0 overflows | 03c5fd8, run r11 |
| Detailed route | clean | 0 violations, antennas clean | 03c5fd8, run r11 |
| LVS | clean | pass | 03c5fd8, run r11 |
| DRC | clean | not finished | 03c5fd8, run r11 |
| Static IR drop | 3% per rail | not yet measured | |

Flat timing across a hierarchy does not apply, because the block is the only
level.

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
| `make picture` | the placement picture in `runs/` |

`build/` holds every built file. The documents are in `doc/` (specification,
interface, design review, integration notes) and the run records in `runs/`.

Tools the project needs: the `signoff` sign-off command, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit. Only `SIGNOFF PASS` from `signoff` is signed off.

## Open

- Setup at the slow corner. The bank's accumulate loop (select, 25-bit add,
  saturation, back to its register) misses after the clock tree: -0.31 ns in
  r11 with the area script, -0.78 ns (r13) and -0.94 ns (r16) with the speed
  script. Its registers spread along the 700 um data edge of the bank's
  macros, so the select and the carry cross the channel. Holding them in a
  region made the placer diverge (r15). The ECO script sizes cells on the
  routed database but its detailed route stopped on run r11 (DRT-1010).
- The whole `signoff run` waits for the routed layout of the frozen RTL;
  `signoff/pending` lists each check with what is known of it. DRC of the
  r11 stream had not ended after 90 minutes.
- The four-state and scan-shift checks pass on the placement of r17, but
  have not run on a final netlist. On r16's tree four chains ended on
  datapath registers that load unknown data at their first edge; core chains
  now end on bits of the status counters.
- Three of the drawn mutants survive, and the bars are met (runs/f03): the
  schedule read enable held on, which costs only power, and two changes to
  the read data field of the last access, which is written again before any
  capture can read it. No test was found that sees them at the ports, and
  none was proved equal.
- The RTL's cell count is about 1.5 times the planned 33,000 (49,551
  flip-flops and logic cells synthesized); the specification's size section
  gives the figures.
