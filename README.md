# flinders-cov

flinders-cov is the Toeplitz-averaged covariance engine of an automotive
corner-radar processor. It forms the 78 element products of each 12-element
virtual-array snapshot, adds them into lag sums per context in three
scatter-add banks, and streams the scaled, hole-filled 48 x 48 Hermitian
Toeplitz matrix to the direction-of-arrival solver. It is hardened as one flat
block, `flinders_cov`, on IHP SG13G2 at 137.5 MHz, with eight SRAM macros.

![Routed layout of run r32 after its ECO: Metal2 to TopMetal1, bank column east, tables south-west](runs/layout.png)

The block is not signed off. The layout of record is still that of run r32,
`make signoff` from a clean checkout of the frozen RTL at commit 0c04595,
recorded in `runs/signoff.csv`. Every check of that run passes but two:
setup misses by 0.83 ns at the slow corner on the banks' accumulate loop,
and 34 SRAM read-data pins drive more than their 64 fF, with 15 SRAM data
inputs over their slew limit and two scan outputs without a buffer.

The design has moved on since r32, to fix those misses at their causes. The
bank pipeline is revised so that the accumulate loop no longer ends on the
macros' pin rows, the flow can place the capture and write registers at
their pins (off at present, see below), the SRAM clocks hang on early taps
of the tree so that no delay cell drives an SRAM input, the tie cells are shared, every scan output has a buffer,
and the flow's layer RC is fitted to the sign-off command's extraction. The
revised design passes the bench (eight runs), the CI checks and the early
sign-off. Its global route overflowed at and in the bank channels while the
capture and write registers were set in front of their pins (runs r35 to
r38). Left to the placer, they let the global route end with no overflow,
and that run (r39) routed with no violation. On its routed database, before
any ECO, the sign-off command's timing reads -0.608 ns at slow on 11
endpoints in the scaler and the product lanes, with the bank loop met at
+0.125 ns and hold met at every corner. Seven SRAM read-data pins stay over
64 fF. The ECO and the full sign-off run of `make signoff` have not been
run on it. `signoff/pending` gives the open classes.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that gave it. Figures of r32 are those of
the frozen RTL and its layout of record. Figures of the revised design come
from its bench, its placement and clock tree, and the sign-off command's
timing run on r39's routed database before any ECO, and are marked so. Runs rNN and the ECO runs eNN
are in `runs/README.rst`, and f03 is a function run of the sign-off command.
Run r32 is `make signoff` from a clean checkout of commit 0c04595: the flow
of r22, whose databases it repeats up to the clock tree, and the ECO of run
e01 on the sign-off command's parasitics. Its figures come from the whole
`signoff run` on the ECO's layout.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Snapshot rate, balanced, 3 lanes | 26 cycles a snapshot | 26.0, also on the final netlist | 0c04595, run r32 |
| Snapshot rate, revised bank | 26 cycles a snapshot | 26.0, matrix 312 cycles (RTL) | a22c41b, run b02 |
| Bench, revised bank | bit-exact, every run | 8 of 8 runs pass on the RTL, with the bank spacing and bank reset runs | 41b39ce, run b02 |
| Snapshot rate, 2 lanes | 39 cycles a snapshot | 39.0 | 80e9b4b, `make lanes2` |
| Matrix stream | 312 cycles | 312 | 0c04595, run r32 |
| Bench on RTL and netlists | bit-exact, every run | 6 of 6 runs pass on RTL, synthesized and final netlists, same-lag and workload included | 0c04595, run r32 |
| Coverage, lines and branches | 90% | 99.8% lines, 97.7% branches | 0c04595, run r32 |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 95.0% | 0c04595, run r32 |
| Table inputs without asynchronous reset | none | none (9 on the RTL before) | 0c04595, run r32, `make signoff` |
| Core clock, setup at slow | 7.272 ns, met | -0.828 ns, TNS -34.98 ns, 143 endpoints (bank loop) | 0c04595, run r32 |
| Setup at typical and fast | met | +1.557 ns, +2.356 ns | 0c04595, run r32 |
| Hold, every corner | met | +0.101 ns at slow, +0.090 ns at typical, +0.039 ns at fast | 0c04595, run r32 |
| Core clock, revised design, routed, before the ECO | 7.272 ns, met | -0.608 ns, TNS -1.864 ns, 11 endpoints (scaler weight select, product lanes); bank loop +0.125 ns | 7b3e42b with `BANK_GROUPS` empty, run r39 |
| Hold, revised design, routed, before the ECO | met | +0.048 ns | 7b3e42b with `BANK_GROUPS` empty, run r39 |
| Slew and capacitance, revised design, routed | within Liberty | 7 SRAM read pins over 64 fF (worst 74.5 fF), 7 buffer inputs over slew; no SRAM input over slew | 7b3e42b with `BANK_GROUPS` empty, run r39 |
| Core clock after the tree, revised bank | 7.272 ns, met | -0.710 ns at slow, hold +0.079 ns at fast (placement parasitics) | 039c1c4, run r35 |
| Delay cells at SRAM inputs, revised clock tree | none | 0 (2,104 elsewhere); SRAM clocks 0.96 to 1.02 ns ahead of the registers at slow | 039c1c4, run r35, `make clock-report` |
| Shift mode, setup at slow | met | +1.466 ns | 0c04595, run r32 |
| Slew and capacitance | within Liberty | 34 SRAM outputs over 64 fF, 15 SRAM inputs over 0.595 ns | 0c04595, run r32 |
| Clock skew at port registers | within 3% of the period | 0.452 ns, passes | 0c04595, run r32 |
| Scan chains shift | 8 chains | 8 of 8, all 11,760 scan flip-flops on them | 0c04595, run r32, `make signoff` on the ECO's netlist |
| No control output unknown after reset | none | all known | 0c04595, run r32, `make signoff` on the ECO's netlist |
| Starting utilization | 53%, 1.6:1 | 52.90%, core 2397.60 x 1500.66 um | e803c74, run r13 |
| Utilization in the frozen outline, revised design | reported | 53.19% after scan, 55.81% after repair | 2f3ff65, run r33c |
| Placed cells | about 33,000 planned | 74,693 placed (50,114 synthesized, 11,760 flip-flops) | 0c04595, run r32 |
| Macros | eight, 720,000 um2 | eight, 720,269 um2 | 0c04595, run r32 |
| Global route | no overflow | 0 overflows | 0c04595, run r32 |
| Global route, revised design | no overflow | 206 overflows with the pin rows (r35); 0 with the bank registers left to the placer (r39) | 039c1c4, run r35; 7b3e42b with `BANK_GROUPS` empty, run r39 |
| Detailed route | clean | 0 violations, also after the ECO | 0c04595, run r32 |
| DRC (main rules) | clean | 0 markers | 0c04595, run r32 |
| LVS | clean | pass | 0c04595, run r32 |
| Static IR drop | 3% per rail | 0.13% (1.57 mV) | 0c04595, run r32 |
| Power, sustained workload | none set | 153.6 mW | 0c04595, run r32 |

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

`build/` holds every built file. The documents are in `doc/` (specification,
interface, design review, integration notes) and the run records in `runs/`.

Tools the project needs: the `signoff` sign-off command, OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit. Only `SIGNOFF PASS` from `signoff` is signed off.

## Open

- The revised design has not yet been signed off. With the capture and
  write registers set in front of their pins after global placement, its
  global route overflowed in and at the bank channels (206 to 350
  overflowed cells or edges, runs r35 to r38), with the macros' tie nets
  as the largest share in r35 and r38. With every bank register left to
  the placer it routes (r39), and the sign-off command's timing on that
  routed database reads -0.608 ns at slow before any ECO, on the scaler's
  weight select and the product lanes, with the bank loop met. The capture
  registers then lie 172 to 371 um from their read-data pins on average,
  and seven SRAM read pins are over 64 fF. Setting the pin rows before
  global placement was not tried. r39's extraction found no parasitics for
  1,913 shared tie nets that were named as their ties; they are named apart
  since, which no routed run has checked yet.
- Setup at the slow corner of the layout of record, -0.828 ns on the banks'
  accumulate loop, TNS -34.98 ns, 143 endpoints (r32). The revised bank
  pipeline is the fix at the cause. After its clock tree the flow reads
  -0.71 ns on placement parasitics with the fitted layer RC (r35), which
  reads the channel nets near their routed load, where the platform's RC
  read them at about half (run x01). Sign-off scales the extracted
  capacitance by 1.12 at slow over the flow's own extraction with the same
  rules, which no layer RC setting can follow (x01).
- The loop group is left to the placer. Packed at the channel's west mouth
  after global placement, it left accumulator registers without a site when
  the clock tree was legalized (r33, r34). The loop registers then spread
  over 540 to 1,390 um of each channel (r35).
- The clock tree's trunk is no shorter: the registers' arrival at slow is
  2.82 to 3.43 ns (r35). A trunk spacing of 200 um left no tap early enough
  for bank 2's SRAMs (c01b).
- Electrical misses of r32 (SRAM read pins over 64 fF, SRAM data inputs over
  their slew limit, two scan outputs without a buffer). No delay cell drives
  an SRAM input any more and every scan output has a buffer (r33, r35,
  r39). The capture registers at their pins (15 to 18 um, r35) would answer
  the read-pin load, but the pin rows congested the channels, and the flow
  of record leaves them to the placer. None of this has been checked on a
  routed layout yet.
- Three of the drawn mutants of the frozen RTL survive, and the bars are met
  (runs/f03). On the revised bank, a write that is never skipped and a drain
  token up to five cycles early change no output at the ports (runs b01 and
  b02).
- The RTL's cell count is about 1.5 times the planned 33,000 (51,109 cells
  synthesized for the revised bank, 50,114 for the frozen RTL); `make
  cell-table` gives the counts by kind at each stage.
