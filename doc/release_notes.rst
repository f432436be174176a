.. ============================================================================
.. release_notes.rst  -  release 1.2 of the flinders-cov block
.. ============================================================================

=========================
flinders-cov release 1.2
=========================

1 Release
=========

Release 1.2 delivers ``flinders_cov``, the Toeplitz-averaged covariance
engine, as one flat hard block on IHP SG13G2 with eight SRAM macros, for a
core clock of 137.5 MHz (7.272 ns) and a ring clock of 20 MHz. The block is
signed off. It takes 120.2 mW on the bench's sustained workload at
typical, against 162.3 mW for release 1.1, with the same function,
throughput, outline, macros and targets.

The release commit is 6818fd4. Its release run, r46, was
one ``make signoff`` in a clean checkout of that commit with an empty build
folder, at the Makefile's default of seven threads. That run passed every
check but two. ``record`` failed because the power and the areas moved
from release 1.1's figures, as this release intends. ``mutants`` did not
start its bench once, because the command ran a script that it still held
open, and the check passed in the two later runs of the same checkout. The
project's scan-shift, four-state and table-reset checks passed. In the same
checkout ``signoff run --record`` renewed ``runs/signoff.csv`` with ``SIGNOFF
PASS`` (30 checks passed, ``record`` not applicable), ``signoff run
signoff/flinders_cov.toml --release`` then gave ``SIGNOFF PASS`` with 31 checks passed, ``record`` and the power
goal among them, and ``make
handoff`` and ``make handoff-check`` built and checked the views. The
renewed ``runs/signoff.csv`` and these notes are committed after the
release commit, and no input of the build changes with them.

Release 1.1 (commit d52217f, run r45) and release 1.0 (commit 107c435,
run r41) are superseded.

2 Delivered views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
ECO's final database and layout stream. The integration notes (section 10)
describe how each is written and what ``make handoff-check`` holds it to.

.. table:: Views of release 1.2

   ===========================  ================================================
   File                         Contents
   ===========================  ================================================
   ``flinders_cov.gds``         routed layout with fill and the SRAMs
   ``flinders_cov.lef``         abstract with pins, obstructions and the
                                TopMetal1 supply straps
   ``flinders_cov.v``           flat netlist with scan chains and clock tree
   ``flinders_cov_pins.csv``    pin order: pin, edge, layer and position
   ``flinders_cov_slow.lib``    timing model, slow corner (1.08 V, 125 C)
   ``flinders_cov_fast.lib``    timing model, fast corner (1.32 V, -40 C)
   ``flinders_cov_slow.spef``   parasitics, slow corner
   ``flinders_cov_fast.spef``   parasitics, fast corner
   ``flinders_cov_func.sdc``    functional constraints
   ``flinders_cov_shift.sdc``   scan shift constraints
   ===========================  ================================================

``make handoff`` built the ten views from the ECO's layout of r46, and ``make
handoff-check`` passed all 36 of its items, with both plain constraint files
reading back without a warning. The check found 278 signal pins alike in
the LEF, the pin order and the layout (251 on Metal2 along the north edge,
27 on Metal3 along the west edge), ``VDD`` and ``VSS`` on TopMetal1 only,
207,041 instances and the eight SRAMs alike in the netlist and the layout,
the stream's top cell with the LEF's size, and every port in both Liberty
models with an arc, but the two clocks and the constant ``scan_en`` and
``test_mode``. The fast models' clock-to-output is 0.44 to 0.45 of the slow
models'.

3 Targets and results
=====================

The table gives each target against the figure of the release run r46.

.. table:: Targets and results of release 1.2

   =====================================  =====================  ==============================================
   Target                                 Specification          Measured
   =====================================  =====================  ==============================================
   Core clock, setup at slow (func)       7.272 ns, met          +0.166 ns
   Setup at typical and fast              met                    +1.666 ns, +2.397 ns
   Hold, every corner                     met                    +0.246 ns at slow, +0.138 ns at typical,
                                                                 +0.056 ns at fast; shift +0.007 ns at fast
   Shift mode, setup at slow              met                    +1.433 ns
   Slew, capacitance and fanout           within limits          within, at every corner
   Clock slew at typical                  150 ps                 144.1 ps
   Clock skew at port registers           3% of the period       0.528 ns, passes
   Snapshot rate, balanced, 3 lanes       26 cycles              26.0, also on both netlists
   Matrix stream                          312 cycles             312
   Bench, RTL and netlists                bit-exact              9 of 9 runs on the RTL, the synthesized and
                                                                 the final netlist
   Coverage, lines and branches           90%                    99.81%, 98.39%
   Mutants, all and control               85%, 70%               96.7%, 90.0%
   Static IR drop                         3% per rail            0.09% (1.08 mV)
   DRC (main rules), LVS, antennas        clean                  clean
   Scan chains                            8                      8, all 12,549 flip-flops, shift simulated
   Placed cells                           about 33,000 planned   72,838 (51,591 synthesized)
   Power, sustained workload, typical     at most 146.0 mW       120.2 mW
                                          (release goal)
   =====================================  =====================  ==============================================

The power splits into 17.9 mW of clock network, 34.7 mW of sequential
cells, 18.8 mW of combinational cells and 48.8 mW in the SRAMs, against
43.4, 49.9, 20.2 and 48.8 mW in release 1.1.

4 Timing margins
================

The margins below are the sign-off command's, on its own extraction of the
ECO's layout with 5% derate and the specification's uncertainty, in both
modes at each corner. The worst path of each is named by its start and
end; ``runs/r46_paths.rst`` gives each path in full.

The table gives the worst slack of each mode and corner and the path that
sets it.

.. table:: Timing margins of release 1.2

   =====  ======  ==============  ============================================================
   Mode   Check   Corner          Margin and worst path
   =====  ======  ==============  ============================================================
   func   setup   slow            +0.166 ns, lane 1's first multiplier stage to its output
   func   setup   typical         +1.666 ns, ``mat_ready`` to the skid register
   func   setup   fast            +2.397 ns, ``mat_ready`` to the skid register
   func   hold    slow            +0.246 ns, stream buffer to the streamer's group register
   func   hold    typical         +0.138 ns, matrix store word to matrix store word (scan chain)
   func   hold    fast            +0.056 ns, matrix store word to matrix store word (scan chain)
   shift  setup   slow            +1.433 ns, ring update register to the schedule write enable
   shift  setup   typical         +3.716 ns, ring update register to the schedule write enable
   shift  setup   fast            +5.024 ns, ring update register to the schedule write enable
   shift  hold    slow            +0.119 ns, ``rst_n`` to the core reset synchronizer
   shift  hold    typical         +0.054 ns, ``rst_n`` to the core reset synchronizer
   shift  hold    fast            +0.007 ns, ``rst_n`` to the core reset synchronizer
   =====  ======  ==============  ============================================================

The least hold margin of the release is the removal check of ``rst_n`` at
the reset pin of the core reset synchronizer's first stage, which the port
reaches through its input buffer with an input delay of 0 ns.

5 Checks
========

The sign-off command's record and release runs passed every check, among them the bench
and gate-level simulation of every run on the synthesized and final
netlists (the directed same-lag run and the sustained workload included),
coverage and mutants, equivalence, crossings, structure, placement, macros,
power grid, routing, antennas, power, IR drop, DRC and LVS. The project's
own scripts passed: scan shift through all eight chains, the four-state
check of the control outputs after reset, and the table-reset check.

The following was not run. The kit's extra DRC rules and the density check
are left out of the sign-off configuration, because with the extra rules
the deck had not ended after 90 minutes on a stream of this block (run
r11), and a release of a block of this size runs the main rules. The
stricter antenna deck that counts only drivers on lower metals was not run.
Flat timing across a hierarchy does not apply, since the block is the only
level, and no planted fault is listed for the command's fault check.

6 Changes since release 1.1
===========================

The function, the model and the interface are unchanged. Each change below
names the run that decided it. The changed sections of the specification
(3.4 to 3.6 and 6.2) were reviewed by one reviewer who had no part in them
and got only the requirements and those sections (DR-34 to DR-40).

.. table:: Changes since release 1.1

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   Clock tree buffers sized by load, ``sg13g2_buf_4`` at the      p01, r46
   leaves and ``sg13g2_buf_8`` below the upper levels, with
   repeaters 150 um apart: the clock network from 43.4 to
   17.9 mW
   The raw-buffer bus held at zero between forwards, so the       r46
   3,072 raw-buffer registers' data pins no longer switch in
   every cycle
   Clock gates on the scaler's pipeline and the raw-buffer read   r46
   registers (open in 8.9% of cycles), and on the core
   control's applied configuration, last access and status
   holding registers
   The power goal of 146 mW in the sign-off configuration         r46
   ``make power-report`` and ``make gate-shares``, and tree       p01, r46
   cells by level in ``make clock-report``
   ============================================================  ===========

7 Changes from release 1.0 to 1.1
=================================

.. table:: Changes of release 1.1

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   The lanes' multipliers are mapped with Booth encoding, which   r42
   meets the first multiplier stage (-0.347 ns in r41)
   A buffer at every ``scan_in`` port, and the scan ports' nets   r42
   named apart from their buffers at stitching
   The ECO buffers an SRAM read pin over 58 fF                    r42, r43
   The scaler's lookup stage registers the weight word's fields   r43
   before they address the matrix store and the raw buffer
   The hole ends are held as one-hot selects of the store's 48    r44
   words (review findings DR-30 to DR-33)
   The ECO repairs setup with a margin of 0.3 ns, routes again    r44, e03
   only the nets of added, resized or moved cells, and repeats
   antenna repair only while a net is found
   The Makefile's default thread count is seven, that of the      r45
   run of record
   ============================================================  ===========

8 Open items
============

None stands in ``signoff/pending``. Three mutants survive (31, 102 and
108), and the mutant bars are met (README). The clock slew at typical
(144.1 ps against 150 ps) and hold in shift mode at the fast corner
(+0.007 ns) leave little room. No flow setting yet keeps the weakest
buffers off long nets. Review finding DR-40, a two-cycle difference between
a hand count and the RTL's count of one scaler table, is open.

9 Changes for release 1.3
=========================

Release 1.3 wins back timing margin at the same clock and in the same
outline, against goals of 0.364 ns of setup (5% of the period) and 0.030 ns
of hold in every mode and corner, 135 ps of clock slew at typical, at most
126.0 mW on the workload and at most release 1.2's cell area. It is not
released yet. Its candidate run is r49, and ``runs/signoff.csv`` holds that
run's figures. r49 met every goal but hold, which it missed at +0.0116 ns
on one path at the fast corner after the ECO's rerouting, and that row
stands in ``signoff/pending``. The changes below are in the repository, each with the run
that decided it. The function, the interface and the latency are unchanged.

.. table:: Changes for release 1.3

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   The product lanes form each part of ``a * conj(b)`` as one     r48, r49
   carry-save array, so no lane path is among the 200 worst at
   sign-off (specification section 6.4, DR-41 to DR-45)
   Every net's driver is sized for its length after each         p05, r47
   repair, port buffers are ``sg13g2_buf_4`` and wires over
   720 um get a repeater (section 6.3)
   Chains of repair buffers are cut after every setup repair,     p05, r47
   the repair on global routes included, where the wire left is
   at most 720 um
   Clock repeaters stand 200 um apart and spread leaves take      p05, r47,
   ``sg13g2_buf_8``: 19 levels in place of 26, 0.7 ns less        r49
   insertion delay
   SRAM clock taps reach 1,600 um from an ``sg13g2_buf_16``       r48
   Hold and removal are repaired in mode ``shift`` after the      p05, r47
   tree: ``rst_n`` removal from +0.007 to +0.267 ns
   The ECO repairs setup with a margin of 0.6 ns and splits       r47, r49
   clock nets over the fanout limit
   The goals of release 1.3 in ``signoff/flinders_cov.toml``      r47
   DR-40 closed by a cycle trace of the scaler's pass 2           f05
   ============================================================  ===========

Lane regions and lane boxes were tried for the lanes' placement and not
taken (runs p03 and p04), and so were stronger timing weights in global
placement (p06).
