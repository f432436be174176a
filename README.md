# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz with eight SRAM macros.

![placement](runs/place.png)

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner | 7.272 ns | not yet measured | |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench`, the flow through global placement, the early check and the floorplan check |

Tools the project needs: the `signoff` sign-off command, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit. Only `SIGNOFF PASS` from `signoff` is signed off.
