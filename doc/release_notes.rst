.. ============================================================================
.. release_notes.rst  -  release 1.1 of the flinders-cov block
.. ============================================================================

=========================
flinders-cov release 1.1
=========================

1 Release
=========

Release 1.1 delivers ``flinders_cov``, the Toeplitz-averaged covariance
engine, as one flat hard block on IHP SG13G2 with eight SRAM macros, for a
core clock of 137.5 MHz (7.272 ns) and a ring clock of 20 MHz. The block is
signed off.

The release commit is d52217f, tagged ``v1.1``. Its release run, r45, was
one ``make signoff`` in a clean checkout of that commit with an empty build
folder, at the Makefile's default of seven threads. The placer, the tree
builder and the router repeat their results only at one thread count, so
the default is fixed at the count of the run of record. The run gave
``SIGNOFF PASS`` with 31 checks passed, ``record`` among them, and
``frozen``, ``levels`` and ``faults`` not applicable. The project's
scan-shift, four-state and table-reset checks passed. In the same
checkout, ``signoff run signoff/flinders_cov.toml --release`` passed under
the release bars, and ``make handoff`` and ``make handoff-check`` built
and checked the views. The figures equal those of run r44 in
``runs/signoff.csv``, which was therefore not renewed.

Release 1.0 (commit 107c435, tag ``v1.0``) was made on the layout of run
r41, which missed setup at the slow corner by 0.347 ns. This release
supersedes it.

2 Delivered views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
ECO's final database and layout stream. The integration notes (section 10)
describe how each is written and what ``make handoff-check`` holds it to.

.. table:: Views of release 1.1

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

``make handoff`` built the ten views from the ECO's layout of r45, and ``make
handoff-check`` passed all 36 of its items, with both plain constraint files
reading back without a warning. The check found 278 signal pins alike in
the LEF, the pin order and the layout (251 on Metal2 along the north edge,
27 on Metal3 along the west edge), ``VDD`` and ``VSS`` on TopMetal1 only,
196,657 instances and the eight SRAMs alike in the netlist and the layout,
the stream's top cell with the LEF's size, and every port in both Liberty
models with an arc, but the two clocks and the constant ``scan_en`` and
``test_mode``. The fast models' clock-to-output is 0.45 to 0.47 of the slow
models'.

3 Targets and results
=====================

The table gives each target against the figure of the release run r45.

.. table:: Targets and results of release 1.1

   =====================================  =====================  ==============================================
   Target                                 Specification          Measured
   =====================================  =====================  ==============================================
   Core clock, setup at slow (func)       7.272 ns, met          +0.109 ns
   Setup at typical and fast              met                    +1.696 ns, +2.446 ns
   Hold, every corner                     met                    +0.105 ns at slow, +0.092 ns at typical,
                                                                 +0.048 ns at fast
   Shift mode, setup at slow              met                    +1.104 ns
   Slew, capacitance and fanout           within limits          within, at every corner
   Clock slew at typical                  150 ps                 87.4 ps
   Clock skew at port registers           3% of the period       0.593 ns, passes
   Snapshot rate, balanced, 3 lanes       26 cycles              26.0, also on both netlists
   Matrix stream                          312 cycles             312
   Bench, RTL and netlists                bit-exact              9 of 9 runs on the RTL, the synthesized and
                                                                 the final netlist
   Coverage, lines and branches           90%                    99.81%, 99.35%
   Mutants, all and control               85%, 70%               100.0%, 90.0%
   Static IR drop                         3% per rail            0.16% (1.89 mV)
   DRC (main rules), LVS, antennas        clean                  clean
   Scan chains                            8                      8, all 12,550 flip-flops, shift simulated
   Placed cells                           about 33,000 planned   72,491 (51,167 synthesized)
   Power, sustained workload              none set               162.3 mW
   =====================================  =====================  ==============================================

4 Timing margins
================

The margins below are the sign-off command's, on its own extraction of the
ECO's layout with 5% derate and the specification's uncertainty, in both
modes at each corner. The worst path of each is named by its start and
end; ``runs/r45_paths.rst`` gives each path in full.

The table gives the worst slack of each mode and corner and the path that
sets it.

.. table:: Timing margins of release 1.1

   =====  ======  ==============  ============================================================
   Mode   Check   Corner          Margin and worst path
   =====  ======  ==============  ============================================================
   func   setup   slow            +0.109 ns, scaler store select to ``select_store``
   func   setup   typical         +1.696 ns, ``mat_ready`` to ``mat_data``
   func   setup   fast            +2.446 ns, ``mat_ready`` to ``mat_data``
   func   hold    slow            +0.105 ns, bank 1 write register to its SRAM's write port
   func   hold    typical         +0.092 ns, bank 0 write register to a raw-buffer word
   func   hold    fast            +0.048 ns, bank 1 write register to a raw-buffer word
   shift  setup   slow            +1.104 ns, ring update register to the schedule write enable
   shift  setup   typical         +3.586 ns, ring update register to the schedule write enable
   shift  setup   fast            +4.963 ns, ring update register to the refused-write flag
   shift  hold    slow            +0.144 ns, raw-buffer word to raw-buffer word (scan chain)
   shift  hold    typical         +0.092 ns, bank 0 write register to a raw-buffer word
   shift  hold    fast            +0.048 ns, bank 1 write register to a raw-buffer word
   =====  ======  ==============  ============================================================

5 Checks
========

The sign-off command's whole run passed every check, among them the bench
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

6 Changes since release 1.0
===========================

The function, the model and the interface are unchanged. Each change below
names the run that decided it.

.. table:: Changes since release 1.0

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

7 Open items
============

None stands in ``signoff/pending``. Two control mutants survive, 102 and
108, and the mutant bars are met (README). The flow's own extraction reads
setup about 0.1 ns better than the sign-off command after routing, which
the ECO's margin covers.
