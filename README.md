# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Placement of run r06: macros dark, flip-flops coloured by unit](runs/place.png)

The block is not signed off. The design is placed with setup met at the slow
corner, its eight scan chains are stitched and shift, and a first clock tree
is built, after which setup misses by 2.03 ns. Routing and the layout checks
have not been run yet, and `signoff/pending` lists every check that waits
for them.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that gave it.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0 | 3cb1da6, run f01 |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 | 3cb1da6, `make lanes2` in the f01 clone |
| Matrix stream | 312 cycles | 312 | 3cb1da6, run f01 |
| Bench on RTL | bit-exact, every run | 6 of 6 runs pass | 3cb1da6, run f01 |
| Coverage, lines and branches | 90% | 99.8% lines, 97.0% branches | 3cb1da6, run f01 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | 3cb1da6, run f01 |
| Core clock, setup at slow, placed | 7.272 ns, WNS at least -0.36 ns at placement | WNS +0.029 ns, ideal clocks | dd239c0, run r06 |
| Setup after the clock tree, slow | met | WNS -2.034 ns, TNS -62.06 ns | f049096, run r09 |
| Hold after the clock tree, slow and fast | met | +0.048 ns, +0.015 ns | f049096, run r09 |
| Setup and hold, routed | met | not yet routed | |
| Scan chains shift | 8 chains | 8 of 8 (1,533 to 1,534 core, 622 ring) | b3486f7, `make scan-shift` on 4_cts |
| No control output unknown after reset | none | none, but `scan_out` bits 0, 1, 2, 4, 5 unknown | b3486f7, `make four-state` on 4_cts |
| Starting utilization | 53%, 1.6:1 | 52.9%, core 2359.20 x 1477.98 um | dd239c0, run r06 |
| Placed cells | about 33,000 planned (66,000 limit on synthesis) | 48,276 synthesized, 61,698 placed | dd239c0, run r06 |
| Macros | eight, 720,000 um2 | eight, 720,269 um2 | dd239c0, run r06 |
| Static IR drop | 3% per rail | not yet measured | |
| DRC, LVS, antennas | clean | not yet routed | |

Flat timing across a hierarchy does not apply, because the block is the only
level.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: cases, model tests, two-lane bench, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with the early sign-off, constraint and floorplan checks |
| `make bench` | the bench on the RTL with Verilator, every run |
| `make place` | synthesis, floorplan and placement, with timing in `build/flow/reports` |
| `make picture` | the placement picture in `runs/` |

`build/` holds every built file. The documents are in `doc/` (specification,
interface, design review, integration notes) and the run records in `runs/`.

Tools the project needs: the `signoff` sign-off command, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit. Only `SIGNOFF PASS` from `signoff` is signed off.

## Open

- Routing, GDS and the whole `signoff run` are not yet done;
  `signoff/pending` lists the checks. The first global route (r09) did not
  converge beside the bank 1 SRAM, where a clock net's non-default rule took
  the tracks.
- After the clock tree, bank 1's gated branch is 8 to 9 levels deep against 5
  to 6 for the other banks, and its accumulate loop misses setup by 2.03 ns.
- Five scan chains end on registers without reset, so their `scan_out` is
  unknown in functional mode; the four-state check fails on it and stays in
  as a listed miss.
- Three of the drawn mutants survive, and the bars are met. In each case no
  difference was seen at the ports, and none was proved equal: a core reset
  synchronizer that releases one edge early, an extra schedule read whose
  data is never used, and a read whose access fields take the branch of an
  access that is never seen (its data field is written again a cycle later).
  The bench reads back a word straight after a refused write because of the
  last one.
- The RTL's cell count is about 1.5 times the planned 33,000; the
  specification's size section gives the figures.
