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

The views below are built by the project's Makefile. Those marked open are not
yet built, because the block has not yet been routed.

.. table:: Views

   ============================  ========================================  ======
   View                          Contents                                  State
   ============================  ========================================  ======
   GDS                           routed layout with fill                   open
   LEF                           abstract, pins on Metal2, Metal3 and      open
                                 TopMetal1
   Liberty, slow and fast        timing views, one corner per session      open
   Netlist                       final Verilog netlist with scan           open
   SPEF                          extracted parasitics per corner           open
   SDC                           ``constraints/func.sdc``,                 built
                                 ``constraints/shift.sdc``
   Pin order                     flow/README.rst, section 5                built
   ============================  ========================================  ======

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
