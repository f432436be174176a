.. ============================================================================
.. release_notes.rst  -  release 1.0 of the flinders-cov block
.. ============================================================================

=========================
flinders-cov release 1.0
=========================

1 Release
=========

Release 1.0 delivers ``flinders_cov``, the Toeplitz-averaged covariance
engine, as one flat hard block on IHP SG13G2 with eight SRAM macros, for a
core clock of 137.5 MHz (7.272 ns) and a ring clock of 20 MHz. The block is
not signed off. The sign-off command's verdict on the layout of this release
is ``SIGNOFF FAIL`` under the release bars, with 30 checks passed, with setup at the slow corner short by 0.347 ns
on 8 endpoints of the lanes' first multiplier stage (section 4).

The layout of this release is that of run r41. It was built by ``make
signoff`` in a checkout that began with an empty build folder at commit
82eaba9. The ECO stage was then made again at commit b43dc47, whose flow
differs from 82eaba9 only in the ECO script, so every earlier stage was kept
as built, since the flow redoes a stage only when the content of its inputs
changes. In the same checkout, ``signoff run --record`` renewed
``runs/signoff.csv`` at commit d227df6, and ``signoff run --release``,
``make handoff`` and ``make handoff-check`` were run at commit 8a0bf8d. The
commits after b43dc47 change documents, run records, the hand-off scripts
and ``signoff/pending`` only, and the tag ``v1.0`` adds these notes and the
release run's record to 8a0bf8d.

2 Delivered views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
ECO's final database and layout stream. The integration notes (section 10)
describe how each is written and what ``make handoff-check`` holds it to.

.. table:: Views of release 1.0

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

``make handoff`` built the ten views from the ECO's layout of r41 in 4.5
minutes, and ``make handoff-check`` passed all 36 of its items, with both
plain constraint files reading back without a warning. The check found 278
signal pins alike in the LEF, the pin order and the layout (251 on Metal2
along the north edge, 27 on Metal3 along the west edge), ``VDD`` and ``VSS``
on TopMetal1 only, 197,564 instances and the eight SRAMs alike in the
netlist and the layout, the stream's top cell with the LEF's size, and every
port in both Liberty models with an arc, but the two clocks and the constant
``scan_en`` and ``test_mode``. The fast models' clock-to-output is 0.45 to
0.47 of the slow models'.

3 Targets and results
=====================

The table gives each target against the figure of the release run (run
r41), unless another run is named.

.. table:: Targets and results of release 1.0

   =====================================  =====================  ==============================================
   Target                                 Specification          Measured
   =====================================  =====================  ==============================================
   Core clock, setup at slow (func)       7.272 ns, met          -0.347 ns, TNS -1.102 ns, 8 endpoints
   Setup at typical and fast              met                    +1.582 ns, +2.348 ns
   Hold, every corner                     met                    +0.026 ns at fast, +0.043 ns at slow
   Shift mode, setup at slow              met                    +1.590 ns
   Slew, capacitance and fanout           within limits          within, at every corner
   Clock slew at typical                  150 ps                 141.2 ps
   Clock skew at port registers           3% of the period       0.418 ns, passes
   Snapshot rate, balanced, 3 lanes       26 cycles              26.0, also on the final netlist
   Matrix stream                          312 cycles             312
   Bench, RTL and netlists                bit-exact              8 of 8 runs on the RTL, the synthesized and
                                                                 the final netlist
   Coverage, lines and branches           90%                    99.8%, 97.8%
   Mutants, all and control               85%, 70%               93.3%, 90.0%
   Static IR drop                         3% per rail            0.13% (1.55 mV)
   DRC (main rules), LVS, antennas        clean                  clean
   Scan chains                            8                      8, all 12,422 flip-flops, shift simulated
   Placed cells                           about 33,000 planned   72,659 (51,109 synthesized)
   Power, sustained workload              none set               160.6 mW
   =====================================  =====================  ==============================================

4 Open items
============

One item is open. Setup at the slow corner misses by 0.347 ns on 8
endpoints, all in the lanes' first multiplier stage. The path runs from a
snapshot element register through a 12 x 7 partial product of about 25 gate
levels and has no long wire on it. Its cause is the multiplier's array
structure, which sizing in the ECO cannot shorten. The block meets timing at
the typical and fast corners and at about 7.62 ns at slow, or 131 MHz. The
item stands in ``signoff/pending``.

5 Checks
========

The sign-off command's whole run passed every check but ``slack``, among
them the bench and gate-level simulation of every run on the synthesized and
final netlists (the directed same-lag run and the sustained workload
included), equivalence, crossings, structure, placement, macros, power grid,
routing, antennas, power, IR drop, DRC and LVS. The project's own scripts
passed: scan shift through all eight chains, the four-state check of the
control outputs after reset, and the table-reset check.

The following was not run. The kit's extra DRC rules and the density check
are left out of the sign-off configuration for a block of this size. The
stricter antenna deck that counts only drivers on lower metals was not run.
Flat timing across a hierarchy does not apply, since the block is the only
level, and no planted fault is listed for the command's fault check.

6 Changes since the frozen RTL
==============================

The RTL was frozen at commit 80e9b4b. Its layout of record (run r32) missed
setup by 0.828 ns on the banks' accumulate loops, whose end registers lay in
the SRAMs' pin rows. The bank pipeline was therefore revised (specification
section 6.1, review findings DR-19 to DR-29): a capture register at each
read-data pin, an operand register and a 2:1 select feeding the loop, and a
write register driving the write port, with the bypass over the products one
to five cycles older. The function, the model and the interface are
unchanged, and the bank loop meets timing in the release layout. The flow
changed as follows: the SRAM clocks hang on early taps of the tree so that
no delay cell drives an SRAM input, tie cells are shared, every scan output
has a buffer, the layer RC is fitted to the sign-off extraction, design
repair keeps a fifth of each capacitance and slew limit free, and the ECO
names nets apart from instances, buffers registers hung far out on trunk
nets and repeats antenna repair.
