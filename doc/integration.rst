.. ============================================================================
.. integration.rst  -  notes for chip integration of flinders-cov
.. ============================================================================

==============================
flinders-cov integration notes
==============================

1 Block
=======

flinders-cov is delivered as one hard block, ``flinders_cov``, on IHP SG13G2.
It has one supply pair, ``VDD`` at 1.2 V and ``VSS``, and two clocks that are
asynchronous to each other. The chip has one instance.

The views handed to the chip are described in section 6.

2 Placement in the chip
=======================

The outline is 2,379.36 x 1,500.66 um, with its long edges north and south.
The north edge faces the radar data fabric. It carries the snapshot input and
the matrix output in the fabric's order, west to east, with input and output
data interleaved in 16-bit groups. The west edge carries the clocks, the
resets, the control ring and the scan ports.

The block routes signals on Metal1 to TopMetal1 and leaves TopMetal2 to the
chip. Its supply pins are TopMetal1 straps at a pitch of 75.6 um. The chip's
TopMetal2 straps are expected to cross them east to west, at most 150 um
apart for each net, with vias at every crossing. The block's static drop is
judged with sources at those crossings, and the 3% limit per rail is the
block's own.

3 Clocks and resets
===================

The clocks and resets are connected as follows.

.. table:: Clock and reset connection

   ================  ===================================================
   Port              Connection
   ================  ===================================================
   ``clk``           core clock, 137.5 MHz
   ``ring_clk``      control ring clock from the host, 20 MHz
   ``rst_n``         core reset, low active, at least 2 ``clk`` cycles
   ``ring_rst_n``    ring reset, low active, at least 2 ``ring_clk`` cycles
   ``test_mode``     0 in function; 1 in scan, which bypasses the reset
                     synchronizers
   ``scan_en``       scan shift enable, 0 in function
   ================  ===================================================

Both resets may be asserted asynchronously. Each is released inside the block
through its own two-flop synchronizer, so the chip needs no reset sequencing
between the two domains.

4 Port budgets
==============

The ports are timed against the mean clock arrival at the block's registers,
with a ``sg13g2_buf_4`` driver and a 10 fF load on every port. The budgets
outside the block are listed below.

.. table:: Budgets outside the block

   ===================  ========================  =========================
   Ports                Input delay               Output delay
   ===================  ========================  =========================
   ``snap_*``           3.3 ns (FFT stage)        2.9 ns
   ``mat_*``            3.3 ns                    2.9 ns (solver)
   ``ring_*``           25 ns on ``ring_clk``     25 ns on ``ring_clk``
   ``scan_*``           25% of the clock period   25% of the clock period
   ===================  ========================  =========================

5 Programming
=============

The host programs the engine through the control ring, as the interface
document describes in its section on host sequences. After a core reset the
engine stays disabled until the host's next update.

6 Views
=======

The views are written by ``make handoff`` into ``build/handoff`` from the
flow's final database, ``6_final.odb``, and its layout stream. No view has
been written from that database so far, because the block has not been
routed. The files are listed below.

.. table:: Hand-off views

   ===========================  ==========================================  ===============================
   File                         Contents                                    Written by
   ===========================  ==========================================  ===============================
   ``flinders_cov.gds``         routed layout with fill and the SRAMs       copy of the flow's stream
   ``flinders_cov.lef``         abstract: outline, pins, obstructions       ``write_abstract_lef``
   ``flinders_cov.v``           flat netlist with scan chains, clock tree   ``write_verilog``
                                and fill cells
   ``flinders_cov_pins.csv``    pin, edge, layer and position in um of      the database's pin shapes
                                every signal pin
   ``flinders_cov_slow.spef``   parasitics, slow corner                     OpenRCX
   ``flinders_cov_fast.spef``   parasitics, fast corner                     OpenRCX
   ``flinders_cov_slow.lib``    timing model, slow corner                   ``write_timing_model``
   ``flinders_cov_fast.lib``    timing model, fast corner                   ``write_timing_model``
   ``flinders_cov_func.sdc``    functional constraints, values resolved     ``write_sdc``
   ``flinders_cov_shift.sdc``   scan shift constraints, values resolved     ``write_sdc``
   ===========================  ==========================================  ===============================

``HANDOFF_ODB`` names another database of the results folder and
``HANDOFF_DIR`` another output folder. ``make handoff-check`` holds the views
to the rules of section 6.3.

6.1 Corners
-----------

The two corners are built from the libraries below.

.. table:: Corners

   ======  ==================================  ==========================  ==========================
   Corner  Cells                               SRAMs                       Extraction
   ======  ==================================  ==========================  ==========================
   slow    ``sg13g2_stdcell_slow_1p08V_125C``  ``*_slow_1p08V_125C``       kit rules, model 0
   fast    ``sg13g2_stdcell_fast_1p32V_m40C``  ``*_fast_1p32V_m55C``       kit rules, model 0
   ======  ==================================  ==========================  ==========================

The kit's extraction rules hold a single model with no minimum or maximum
variant of it. Both parasitic files are therefore extracted with that model,
and they differ only in their header.

6.2 How the views are written
-----------------------------

The abstract is written with ``-bloat_occupied_layers``. It shows the
outline, the 251 signal pins on Metal2 along the north edge, the 27 signal
pins on Metal3 along the west edge, and ``VDD`` and ``VSS`` as the TopMetal1
straps of section 2. Every layer from Metal1 to TopMetal1 carries one
obstruction over the whole area that the block uses, pins included. The SRAMs
block Metal1 to Metal4 and the block's own wiring reaches TopMetal1, so the
chip can route across the block on TopMetal2 only. TopMetal2 carries neither
a pin nor an obstruction.

Each timing model is written in an OpenROAD session of its own, which reads
only that corner's cell and SRAM Liberty, that corner's parasitics and the
functional constraints with the clock tree marked as built. With both corners
loaded in one session, the fast model takes a clock-to-output near that of
the slow model. The constraints give every input a ``sg13g2_buf_4`` driving
cell, whose delay would enter every arc of the model and the clock insertion
too. OpenSTA can neither remove a driving cell nor replace it by an input
transition, so ``set_driving_cell`` is set aside while the constraints are
read, and every input is then given a transition of 0 ns.

The parasitics are extracted by OpenRCX from the routed database with the
kit's rules, as in the flow's final report. The plain constraints of each
mode are read on the routed database with both corners and their parasitics
loaded and the tree built, then written out by ``write_sdc``. They read back
without a warning in a fresh session that lacks the project's constraint
procedures.

The pin order lists every signal pin by edge, in the order north, south,
east, west, and along the edge from west to east or from south to north. The
position is the centre of the pin from the die's south-west corner.

6.3 Checks
----------

``make handoff-check`` fails on any of the following:

* a view is missing or empty, or the stream holds no structure
  ``flinders_cov``
* a clock-to-output table of the fast model reaches 80% of the slow one at
  the lightest load, the sign of a pair written in one session
* the two models do not have the same clock-to-output arcs
* the abstract's signal pins differ from the netlist's ports in count or
  name, or its supply pins are not exactly ``VDD`` and ``VSS``
* the pin order lacks a port or is out of order
* a plain SDC sources a file, lacks a clock, or gives a warning when read
  back

``make handoff-check-selftest`` runs the check on two damaged copies of the
views, one with the slow model in place of the fast model and one with a pin
taken out of the abstract, and fails unless the check fails on each.

6.4 Use in the chip
-------------------

The models hold the block's own delays only. The delay and transition of
the chip's drivers at the block's inputs are timed at the chip level, and
setup and hold at the inputs are given for an ideal edge.

The models are written in functional mode, with ``test_mode`` and ``scan_en``
held at 0, so those two ports carry no arcs. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``ring_clk``, and ``scan_in`` and ``scan_out`` carry
the arcs of their own chain's clock. Scan shift at 25 MHz is timed on the
netlist with its parasitics and ``flinders_cov_shift.sdc``.

The port delays of the plain constraints are referred to the clock pin of a
register near the mean clock arrival (``-reference_pin``). They apply to the
netlist with its parasitics and have no meaning for the models.

The models list ``VDD`` and ``VSS`` as input pins without arcs, as
``write_timing_model`` writes them. They are the TopMetal1 straps of the
abstract and are connected from the chip's TopMetal2 straps as section 2
describes. TopMetal2 over the block is left free for those straps.
