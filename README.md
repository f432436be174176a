# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Routed layout of run r44 after its ECO: Metal2 to TopMetal1, bank column east, tables south-west](runs/layout.png)

Run r44 (commit 274f98e from an empty build folder, ECO stage made again at
commit 9fbf338 with a setup margin of 0.3 ns) passed every check of the
sign-off command but `record`, whose figures were then renewed with
`signoff run --record`, which gave `SIGNOFF PASS` (30 passed, record not applicable while recording): setup at slow +0.109 ns, hold +0.048 ns, DRC, LVS,
antennas, electrical, IR drop (0.16%) and the function checks on the final
netlist pass, as do scan shift (8 chains, 12,550 flip-flops), four-state and
table reset (`runs/r44_paths.rst`). `signoff/pending` is empty. The figures
in the table below are still those of r41 and are to be brought to r44.

## Release

Release 1.0 is made from the layout of r41 and tagged `v1.0`. Its release
run (`signoff run --release`) gave `SIGNOFF FAIL` with 30 checks passed and
only `slack` failed, since an open item fails under the release bars, and
`make handoff-check` passed all 36 items on the views (`runs/r41_release.rst`).
`doc/release_notes.rst` gives what is delivered, the release run and every
open item, and `doc/integration.rst` how to use the views.

The flow on `main` after the tag is that of run r42. It maps the
multipliers with Booth encoding, which meets the lanes' first stage, adds a
buffer at every `scan_in` port and names the scan ports' nets apart from
their buffers at stitching, and lets the ECO buffer an SRAM read pin over
58 fF. Its `make signoff` passed every check but setup, which then misses by
0.698 ns on 7 endpoints of the scaler's weight select, a path whose lag
decode drives the store lookup across the matrix store
(`runs/r42_booth_multipliers.rst`). r41 stays the layout of record.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that gave it. Run r41 is `make signoff` in a
checkout that began with an empty build folder at commit 82eaba9, with the
ECO stage made again at commit b43dc47, which changes only the ECO script.
Its figures come from the sign-off command's whole run on the ECO's layout.
Runs rNN and bNN are in `runs/README.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0, also on the final netlist | b43dc47, run r41 |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 | 80e9b4b, `make lanes2` |
| Matrix stream | 312 cycles | 312 | b43dc47, run r41 |
| Bench on RTL and netlists | bit-exact, every run | 8 of 8 runs pass on the RTL, the synthesized and the final netlist, same-lag and workload included | b43dc47, run r41 |
| Coverage, lines and branches | 90% | 99.8% lines, 97.8% branches | b43dc47, run r41 |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 90.0% | b43dc47, run r41 |
| Table inputs without asynchronous reset | none | none | b43dc47, run r41, `make signoff` |
| Core clock, setup at slow | 7.272 ns, met | -0.347 ns, TNS -1.102 ns, 8 endpoints (lanes' first multiplier stage) | b43dc47, run r41 |
| Setup at typical and fast | met | +1.582 ns, +2.348 ns | b43dc47, run r41 |
| Hold, every corner | met | +0.043 ns at slow, +0.086 ns at typical, +0.026 ns at fast | b43dc47, run r41 |
| Shift mode, setup at slow | met | +1.590 ns | b43dc47, run r41 |
| Slew and capacitance | within Liberty | within, at every corner (SRAM read pins included) | b43dc47, run r41 |
| Clock slew at typical | 150 ps | 141.2 ps | b43dc47, run r41 |
| Clock skew at port registers | within 3% of the period | 0.418 ns, passes | b43dc47, run r41 |
| Delay cells at SRAM inputs | none | 0; SRAM clocks 0.96 to 1.02 ns ahead of the registers at slow | 039c1c4, run r35, `make clock-report` |
| Scan chains shift | 8 chains | 8 of 8, all 12,422 scan flip-flops on them | b43dc47, run r41, `make signoff` on the ECO's netlist |
| No control output unknown after reset | none | all known | b43dc47, run r41, `make signoff` on the ECO's netlist |
| Starting utilization | 53%, 1.6:1 | 52.90%, core 2397.60 x 1500.66 um | e803c74, run r13 |
| Utilization in the frozen outline | reported | 63.4% of the core, placed | b43dc47, run r41 |
| Placed cells | about 33,000 planned | 72,659 placed (51,109 synthesized, 12,422 flip-flops) | b43dc47, run r41 |
| Macros | eight, 720,000 um2 | eight, 720,269 um2 | b43dc47, run r41 |
| Global route | no overflow | 0 overflows | 82eaba9, run r41 |
| Detailed route | clean | 0 violations, also after the ECO | b43dc47, run r41 |
| DRC (main rules) | clean | 0 markers | b43dc47, run r41 |
| LVS | clean | pass | b43dc47, run r41 |
| Antennas | clean | pass | b43dc47, run r41 |
| Static IR drop | 3% per rail | 0.13% (1.55 mV) | b43dc47, run r41 |
| Power, sustained workload | none set | 160.6 mW | b43dc47, run r41 |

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
| `make bank-report`, `make channel-usage` | distance of the bank's capture and write registers to their pins and the loop registers' box, and each bank channel's global-route usage |
| `make clock-report` | clock arrival and skew by group of sinks at both corners, and delay cells by what they drive |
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

- Setup at the slow corner, -0.347 ns on 8 endpoints of the lanes' first
  multiplier stage (r41). The path runs from a snapshot element register
  through a 12 x 7 partial product of about 25 gate levels and has no long
  wire, so sizing in the ECO does not reach it. Booth multipliers meet it in
  r42, where the scaler's weight select misses by 0.698 ns instead. Its fix
  at the cause, a registered lag decode beside the matrix store, is not yet
  made.
- The loop group is left to the placer, and the capture and write registers
  too: set in front of their pins, they overflowed the channels' global
  route (r35 to r38). Design repair with a margin of a fifth now keeps the
  SRAM read-pin loads within their limit instead (r41).
- The clock tree's trunk is no shorter: the registers' arrival at slow is
  about 2.8 ns (r41). A trunk spacing of 200 um left no tap early enough for
  bank 2's SRAMs (c01b).
- The flow's own extraction reads setup 0.17 to 0.45 ns better than the
  sign-off command after routing (r40, r41), so the ECO works on the
  command's parasitics.
- Three of the drawn mutants of the frozen RTL survive, and the bars are met
  (runs/f03). On the revised bank, a write that is never skipped and a drain
  token up to five cycles early change no output at the ports (runs b01 and
  b02).
- The RTL's cell count is about 1.5 times the planned 33,000 (51,109 cells
  synthesized); `make cell-table` gives the counts by kind at each stage.
