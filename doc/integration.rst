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

The block is signed off. Run r69, the release run of release 1.9 at commit
ccbac7b, passed under the sign-off command's release bars (section 9),
with the command's DRC on the kit's SRAMs standing in as an open ``tool:``
row and the kit's decks run along every macro edge in its place. Release
1.9 is release 1.6's function and cells with the abutted SRAM macros moved
2 um apart and their nets routed again (section 7), and one antenna diode
fewer. Releases 1.7 and 1.8
issued release 1.6's layout with the kit's extra DRC rules run on it, an
antenna model on the abstract's pins (section 10.5), and parasitics and
timing models at the capacitance and derates with which each corner was
signed off (section 10.1). Release 1.6 is release 1.5's layout with the
input-held flag wired from three spare groups in the metal and via masks
alone (sections 5 and 11). Release 1.5 is release 1.4's layout with spare
cells added, and release 1.4 is release 1.3's layout with two status flags
added by an ECO. All keep release 1.3's pins and pin order, and its
abstract but for the antenna statements.
Figures below are marked as planned where they come from the
specification, and as measured, with their run, where they come from a
layout.

2 Ports
=======

The ports are listed by interface in the table below. The flinders-cov
interface document gives their function.

.. table:: Ports

   ==========================================  ===  =====  ===========  =================================
   Port                                        Dir  Width  Clock        Function
   ==========================================  ===  =====  ===========  =================================
   ``clk``                                     in   1      --           core clock
   ``rst_n``                                   in   1      --           core reset, low active
   ``snap_valid``, ``snap_first``              in   1      core_clk     snapshot beat valid, first beat
   ``snap_ctx``                                in   4      core_clk     snapshot context
   ``snap_data``                               in   96     core_clk     four snapshot elements
   ``snap_ready``                              out  1      core_clk     snapshot beat accepted
   ``mat_valid``                               out  1      core_clk     matrix beat valid
   ``mat_ready``                               in   1      core_clk     matrix beat accepted
   ``mat_data``                                out  128    core_clk     four complex matrix entries
   ``mat_row``                                 out  6      core_clk     row of the beat
   ``mat_colgrp``, ``mat_ctx``, ``mat_mask``   out  4      core_clk     column group, context, mask
   ``ring_clk``                                in   1      --           control ring clock
   ``ring_rst_n``                              in   1      --           ring reset, low active
   ``ring_si``                                 in   1      ring_clk     ring serial input
   ``ring_so``                                 out  1      ring_clk     ring serial output
   ``ring_capture``                            in   1      ring_clk     capture status and read-back
   ``ring_shift``                              in   1      ring_clk     shift the ring by one bit
   ``ring_update``                             in   1      ring_clk     apply the ring's contents
   ``test_mode``                               in   1      --           0 in function, 1 in scan
   ``scan_en``                                 in   1      --           scan shift enable
   ``scan_in``                                 in   8      section 6    scan chain inputs
   ``scan_out``                                out  8      section 6    scan chain outputs
   ==========================================  ===  =====  ===========  =================================

Every data input meets a register through at most one gate, and every data
output comes from a flip-flop. Since release 1.6 ``snap_valid`` also feeds
the input-held flag through four gates, so its setup arc in the Liberty
models is longer than its input register alone would give. As the flow now builds the block, each
``scan_out`` port is driven by a buffer of its own (section 6).

3 Clocks and resets
===================

3.1 Clocks
----------

The clocks are defined in the constraints as given below. ``core_clk`` and
``ring_clk`` need no phase relation in function.

.. table:: Clocks

   ============  ============  ===================  =============
   Clock         Port          Function             Scan shift
   ============  ============  ===================  =============
   ``core_clk``  ``clk``       7.272 ns, 137.5 MHz  40 ns, 25 MHz
   ``ring_clk``  ``ring_clk``  50 ns, 20 MHz        40 ns, 25 MHz
   ============  ============  ===================  =============

Uncertainty is 0.22 ns for setup and 0.05 ns for hold in both modes, and a
derate of 0.95 (early) and 1.05 (late) applies to every cell and net. The
status copy between the clocks repeats every six ring cycles only while six
core periods fit in one ring period (specification, section "Status copy").
``ring_clk`` is constrained at 20 MHz and must not run faster. It may stop
between any two edges.

Each clock has its own tree inside the block, and the core clock's root
buffer is placed at its port. The port budgets of section 4 count from the mean clock arrival at the
block's registers, not from the edge at the port. The specification plans
that arrival at 2.25 to 3.2 ns at the slow corner and 1.0 to 1.4 ns at the
fast corner (section "Clock tree"). Measured in run r51, the registers'
mean clock arrival, to which the budgets were referred, was 2.664 ns
after the edge at ``clk`` at the slow corner, 1.670 ns at the typical
corner and 1.112 ns at the fast corner. The registers on port paths
lay within 0.343 ns of it at the slow corner in the same
run. The SRAM clocks hang on early taps of the tree, about 1 ns ahead of
the registers at slow (run c01).

3.2 Resets
----------

Each reset may be asserted asynchronously, and is released inside the block
through a two-flop synchronizer of its own domain. Both resets together
behave as each alone, and the release of each is independent of the other's
clock, so the chip needs no reset sequencing between the domains. The
figures below are from the specification, section "Resets", and the
interface document, section "Host sequences".

.. table:: Resets

   ================  ===============================  ================================================
   Reset             Minimum length                   First accepted transfer after release
   ================  ===============================  ================================================
   ``rst_n``         3 rising edges of ``clk``, with  The internal reset ends at the 2nd rising edge
                     ``clk`` running throughout       of ``clk``. The engine stays disabled, with
                                                      ``snap_ready`` low, until the host has applied
                                                      an update with ``enable`` at 1. Beats are then
                                                      discarded until one with ``snap_first`` high.
   ``ring_rst_n``    2 rising edges of ``ring_clk``   The first capture, shift or update acts at the
                                                      3rd rising edge of ``ring_clk`` after
                                                      ``ring_rst_n`` rises. Status bits 45:0 read
                                                      before the 12th edge can be zero or older
                                                      than the reset.
   ================  ===============================  ================================================

The third rising edge of ``clk`` inside the core reset is needed by the
synchronizer that clears the table macros' control registers at a clock
edge, which sets the minimum length. A core reset keeps the schedule and
weight tables and the applied configuration. A capture 13 ring cycles
(650 ns) or more after ``rst_n`` rises reads ``reset_seen`` at 1 and the
enable at 0, so a host that only polls learns of the reset.

In scan, ``test_mode`` at 1 bypasses the synchronizers, and both resets act
directly from their ports.

4 Port budgets
==============

The constraints drive every input from an ``sg13g2_buf_4`` (pin ``X``) and
load every port with 10 fF, in both modes. Once the clock tree is built, each
budget counts from the clock pin of the register nearest the mean clock
arrival (``-reference_pin``). Every minimum delay is 0 ns. The budgets of the
functional mode, with ``test_mode`` and ``scan_en`` held at 0 by case
analysis, are listed below.

.. list-table:: Functional mode (func)
   :header-rows: 1
   :widths: 46 12 20 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``snap_valid``, ``snap_first``, ``snap_ctx``, ``snap_data``,
       ``mat_ready``
     - ``core_clk``
     - 3.3 ns
     - --
   * - ``snap_ready``, ``mat_valid``, ``mat_data``, ``mat_row``,
       ``mat_colgrp``, ``mat_ctx``, ``mat_mask``
     - ``core_clk``
     - --
     - 2.9 ns
   * - ``ring_si``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - 25 ns
     - --
   * - ``ring_so``
     - ``ring_clk``
     - --
     - 25 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 1.818 ns
     - 1.818 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 12.5 ns
     - 12.5 ns
   * - ``scan_en``
     - both
     - 1.818 ns on ``core_clk``, 12.5 ns on ``ring_clk``
     - --

The scan budgets are a quarter of their clock's period. ``rst_n`` and
``ring_rst_n`` have no clocked budget. Their wiring inside the block is
bounded to 7.272 ns from the port, without clock latency, and they have no
hold check, because each reaches only its domain's reset synchronizers.

In scan shift every port is held to a quarter of the 40 ns period, as
listed below, with ``test_mode`` and ``scan_en`` held at 1 by case analysis.

.. list-table:: Scan shift mode (shift)
   :header-rows: 1
   :widths: 46 12 20 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rst_n``, ``snap_valid``, ``snap_first``, ``snap_ctx``,
       ``snap_data``, ``mat_ready``, ``scan_in[6:0]``
     - ``core_clk``
     - 10 ns
     - --
   * - ``snap_ready``, ``mat_valid``, ``mat_data``, ``mat_row``,
       ``mat_colgrp``, ``mat_ctx``, ``mat_mask``, ``scan_out[6:0]``
     - ``core_clk``
     - --
     - 10 ns
   * - ``ring_rst_n``, ``ring_si``, ``ring_capture``, ``ring_shift``,
       ``ring_update``, ``scan_in[7]``
     - ``ring_clk``
     - 10 ns
     - --
   * - ``ring_so``, ``scan_out[7]``
     - ``ring_clk``
     - --
     - 10 ns
   * - ``test_mode``, ``scan_en``
     - both
     - 10 ns on each
     - --

Paths between the two clocks are bounded to 7.272 ns without clock latency in
both modes and have no hold check. They stay inside the block.

5 Control ring
==============

The host programs the engine through the control ring. The ring is one shift
register of 335 bits (``LANES`` = 3) between ``ring_si`` and ``ring_so``,
clocked by the rising edge of ``ring_clk``. It behaves like the data register
of IEEE 1149.1 in its capture, shift and update states (JTAG technical
overview, Boundary Scan and Test Access Port Controller), but the three
operations are selected by level inputs instead of a state machine. At each
rising edge outside ring reset exactly one of them acts, in the order of
precedence below.

.. table:: Ring operations

   ================  ==========================================================
   Input high        Action at the rising edge of ``ring_clk``
   ================  ==========================================================
   ``ring_capture``  the ring loads status and read-back values
   ``ring_shift``    the ring shifts by one bit, ``ring_si`` in at the top and
                     bit 0 out at ``ring_so``
   ``ring_update``   the update registers load the ring and the update
                     handshake starts if it is idle, and ``lost`` is set if not
   none              nothing
   ================  ==========================================================

A write is one frame. It is shifted in by 335 edges with ``ring_shift``
high, bit 0 first, and applied by one edge with ``ring_update`` high. A read is one
capture followed by 335 shifts, and the bits that leave ``ring_so`` are the
captured values, bit 0 first. An update's handshake takes about 20 cycles of
``ring_clk``, and the host checks ``busy`` by a capture before its next
update. ``ring_so`` is launched on the rising edge, and the host samples it
within the 25 ns output budget. The frames and host sequences are given in
the interface document, sections "Control ring" and "Host sequences".

Release 1.4 adds two sticky flags to the status segment, as listed below.
Both read zero in release 1.3, whose status bits 45:43 are zero, so software
that ignores them is unaffected. The ring's length, its frames and every
port are the same in both releases.

.. table:: Status bits added in release 1.4

   ===  ==============  =====================================================
   Bit  Field           Set when
   ===  ==============  =====================================================
   43   ``sat_output``  the readout limited the I or Q part of a lag value to
                        16 bits
   44   ``sat_sum``     a bank limited a real or imaginary lag sum to 32 bits
   ===  ==============  =====================================================

The flags are cleared by an update with ``clear_errors`` and by a core
reset, as the sticky errors are, and report a limit since the last clear
(interface document, section "Saturation flags"). A host that reads status
only with the release's own register map can't tell the two releases apart
while no value is limited, so the chip's identification must name the
release.

Release 1.6 adds status bit 45, ``input_held``, set when a snapshot beat is
offered while both halves of the snapshot buffer hold stored snapshots, so
that the engine held the sender off (interface document, section
"Input-held flag"). It is cleared as the other sticky flags are, and reads
zero in releases 1.3 to 1.5. A sender that offers a beat only while
``snap_ready`` is high never sets it. The ring's length, its frames and
every port stay as they were.

6 Scan
======

Every register is a scan flip-flop. The flow builds eight chains after
placement, as listed below. Each chain holds the registers of one clock, and
none ends on the first stage of a synchronizer.

.. table:: Scan chains

   =====  ============  =================  ===================================
   Chain  Clock         Ports              Registers
   =====  ============  =================  ===================================
   0-6    ``core_clk``  ``scan_in[k]``,    one seventh of the core registers
                        ``scan_out[k]``    each, in horizontal stripes from the
                                           south, each ending on a status
                                           counter bit
   7      ``ring_clk``  ``scan_in[7]``,    every ring register, ending on one
                        ``scan_out[7]``    with a reset
   =====  ============  =================  ===================================

Measured in run r61, 12,403 flip-flops lie on the eight chains, and all
eight shift: the 12,400 registers of release 1.5 and the three spare
flip-flops that release 1.6 puts to use. The other 103 spare flip-flops are
tied off and on no chain. Chain 0 holds 1,681 registers (1,679 in release
1.5), chain 7 the 670 ring registers (669), and chains 1 to 6 are
unchanged at 1,670 to 1,677 each.

Each ``scan_out[k]`` is driven by an ``sg13g2_buf_2`` placed at the core's
west edge level with its port and fed by the chain's last register. The RTL
ties ``scan_out`` low, and the flow replaces the tie by this buffer.

The two pins are held as listed below in each mode of the constraints.

.. table:: Test pins by mode

   ==============  =============  ===========  =============================================
   Mode            ``test_mode``  ``scan_en``  Effect
   ==============  =============  ===========  =============================================
   func            0              0            resets through their synchronizers, flops
                                               take their data inputs, clock gates their
                                               enables, macros enabled
   shift           1              1            resets from the ports, flops take their scan
                                               inputs, every clock gate open, macros
                                               disabled
   ==============  =============  ===========  =============================================

``scan_en`` is the test enable of every clock gate (``sg13g2_slgcp_1``). The
macros are disabled while ``scan_en`` is high, because each macro enable is
gated by it in the SRAM wrappers. The macros' other test inputs are tied as
listed below.

.. table:: Tied macro inputs

   ==============================  =======
   Inputs                          Tied to
   ==============================  =======
   ``A_BIST_*``, ``B_BIST_*``      0
   ``A_DLY``, ``B_DLY``            1
   ==============================  =======

Every BIST input is thus inactive. On the two-port bank macros, port A only
reads and port B only writes, with every bit of ``B_BM`` set. The
single-port table macros have every bit of ``A_BM`` set.

7 Placement and pins
====================

The die is 2,417.76 x 1,523.34 um and the core 2,397.60 x 1,500.66 um, with
the long edges north and south. The outline is fixed at RTL freeze. The bank
macros form a column at the east edge, and the two table macros sit at the
south-west corner. No two macros stand closer than 2 um, because the kit's
SRAM layouts draw NWell and metal up to their outline.

The north edge faces the radar data fabric. It carries 251 pins on Metal2,
0.20 x 1.00 um each, spread evenly at a pitch of 9.12 um and centred on the
core. West to east they are ``snap_valid``, ``snap_ready``, ``snap_first``,
``snap_ctx``, then input and output data interleaved in 16-bit groups
(``snap_data[15:0]``, ``mat_data[15:0]``, up to ``snap_data[95:80]``,
``mat_data[95:80]``), then ``mat_data[127:96]``, ``mat_valid``,
``mat_ready``, ``mat_row``, ``mat_colgrp``, ``mat_ctx`` and ``mat_mask``, each
bus with its least significant bit west.

The west edge carries 27 pins on Metal3, 1.00 x 0.20 um each, at a pitch of
8.40 um in three groups 50.40 um apart, centred on the core. North to south
they are listed below.

.. table:: West pins, north to south

   =====  ===========================================================
   Group  Pins
   =====  ===========================================================
   ring   ``ring_clk``, ``ring_rst_n``, ``ring_capture``,
          ``ring_shift``, ``ring_update``, ``ring_si``, ``ring_so``
   core   ``clk``, ``rst_n``
   test   ``test_mode``, ``scan_en``, then ``scan_in[k]``,
          ``scan_out[k]`` for k = 0 to 7
   =====  ===========================================================

The pin order file of section 10 gives the exact position of every pin. The
south and east edges carry no pins.

8 Supplies
==========

The block has one supply pair. The SRAM pins ``VDD!`` and ``VDDARRAY!``
join ``VDD`` inside the block, and ``VSS!`` joins ``VSS``. The grid has
Metal1 rails, Metal5 straps over the macros and TopMetal1 straps over the
whole core. The TopMetal1 straps are the block's supply pins, and TopMetal2
is left to the chip.

.. table:: Supply pins

   =======  =========  ======  ==========  ==========  ===============  ======
   Net      Layer      Run     Width (um)  Pitch (um)  First strap x    Count
                                                       (um, die)
   =======  =========  ======  ==========  ==========  ===============  ======
   ``VSS``  TopMetal1  N to S  3.20        75.60       23.68            32
   ``VDD``  TopMetal1  N to S  3.20        75.60       61.48            32
   =======  =========  ======  ==========  ==========  ===============  ======

The chip's TopMetal2 straps are expected to cross the block east to west, at
most 150 um apart for each net, with a via at every crossing with a strap of
the same net. Static drop is judged with feed points at those crossings,
taking ``VDD`` straps at y = 48.84 um and ``VSS`` straps at y = 123.84 um
from the die's south edge, each every 150 um. That gives 320 feed points for
each net.

The limit of 3% static drop per rail is the block's own, because the block
is the only level. The figures measured on the layout of run r51 are listed
below.

.. table:: Supply figures

   ===================================  =====================  ===================
   Figure                               Value                  Source
   ===================================  =====================  ===================
   Static drop                          0.08% (0.91 mV)        measured, run r51
   Static drop limit, per rail          3% (36 mV)             specification
   Power, bench workload steady state   115.0 mW               measured, run r51
   ===================================  =====================  ===================

The power is averaged over the steady state of the bench's workload. At
1.2 V it is a supply current of about 100 mA.

8.1 Fill and density
--------------------

The stream has filler cells in the rows and no metal or active fill. The
chip's fill may run over the block on Activ, GatPoly, Metal1 to Metal5 and
TopMetal1 with the kit's filler (``sg13g2_filler_ActGatP``,
``sg13g2_filler_Metal`` and ``sg13g2_filler_TopMetal``), which the chip runs
inside its seal ring. TopMetal2 is the chip's power and is filled by the
chip's own rules. The fill must stay out of the SRAM outlines on Activ,
GatPoly and Metal1 to Metal4, because the SRAM layouts carry no no-fill
marker, and at least 1 um inside the block's edge. Over the SRAMs, Metal5
and TopMetal1 fill is allowed, as the block's own straps run there.

This fill was tried on a copy of release 1.6's stream (runs r63 and r64). It
broke no width, spacing or enclosure rule of the kit, LVS passed with no
short, and the timing with the fill's metal grounded kept every goal of
release 1.6. The extractor does not read fill shapes, so the fill was
timed as wires of ``VSS``. That bounds setup. Hold with floating fill can be
lower than with grounded fill, so it is taken as the worse of the unfilled
and grounded runs.

.. table:: Timing with the kit's fill (run r64, measured)

   ============================  ==============  ====================
   Figure                        Without fill    With grounded fill
   ============================  ==============  ====================
   Setup, func, slow             +0.478 ns       +0.444 ns
   Hold, every mode and corner   +0.058 ns       +0.060 ns
   Total wire capacitance        --              +2.2%
   ============================  ==============  ====================

The density of the block alone is listed below, as the kit's density deck
measures it over the block's outline. Even filled, Metal1 to Metal5 stay
under the global minimum of 35%, and Metal1 to Metal5 have 800 um windows
under 25%. A global rule and a window that straddles the block's edge are
judged on the chip, so these figures are not a verdict. They give the
density that the chip must make up around the block.

.. table:: Density of the block (runs r63 and r64, measured)

   =========  ================  ============  ==========
   Layer      Kit minimum       Unfilled (%)  Filled (%)
   =========  ================  ============  ==========
   Activ      35% (max. 55%)    35.73         36.20
   GatPoly    15%               23.24         23.53
   Metal1     35%               28.65         29.19
   Metal2     35%               14.03         21.01
   Metal3     35%               20.13         25.93
   Metal4     35%               12.99         24.66
   Metal5     35%               8.23          25.09
   TopMetal1  25%               9.23          32.25
   TopMetal2  25%               0.00          0.00
   =========  ================  ============  ==========

9 Layout status
===============

Release 1.9 hands over release 1.6's function and cells with the abutted
SRAM macros spaced 2 um apart and one antenna diode fewer. Run r69 built the layout in the development
checkout from an empty build folder: release 1.3's layout with its ECO and
the macro spacing, the saturation-flag ECO on it, the spare stage on that,
and the input-held change on that, with ``make signoff`` at commit
ccbac7b. It judged the input-held layout once more with the kit's extra
DRC rules and every cell, net, wire and via held to its own final database,
and ran the kit's main and extra decks along every macro edge of the four
layouts (``make macro-edges``), since the sign-off command takes the kit's
SRAMs as black boxes. The sign-off command's figures on the layout are
listed below.

.. table:: Sign-off figures of run r69 (measured)

   ====================================  ===========================================
   Figure                                Value
   ====================================  ===========================================
   Setup, func, slow                     +0.477 ns
   Setup, func, typical and fast         +1.789, +2.479 ns
   Hold, every corner                    met, worst +0.058 ns (func and shift, fast)
   Setup, shift, slow                    +2.400 ns
   Slew and capacitance                  within every limit, SRAM pins included
   Clock slew at typical                 94.6 ps
   Clock latency at slow                 2.666 ns
   Port register clock spread, slow      0.344 ns in func, 0.573 ns in shift
   DRC (main and extra rules)            pass, 862 rules, no marker
   DRC along the macro edges             pass, no marker (``make macro-edges``)
   LVS, antennas                         pass
   Static IR drop                        0.08%
   ====================================  ===========================================

10 Views
========

``make handoff`` writes the views into ``build/handoff``. It takes the final
database, ``6_final.odb``, and the layout stream of the input-held change
(release 1.6) from ``build/flow/results/ihp-sg13g2/flinders_cov/input_held``,
and never runs the flow itself. The views of release 1.9 were built from
that layout in run r69, and ``make handoff-check`` passed all 48 of its
items on them. ``make handoff-compare`` writes the abstract and the pin
order of release 1.3's layout with the same scripts into
``build/handoff_start``. It found the pin order equal to release 1.9's and
the abstract equal but for the antenna statements, so a chip floorplan made
for releases 1.3 to 1.8 takes release 1.9 unchanged. On release 1.8's views
the Liberty models' setup arc of ``snap_valid`` at the slow corner was
0.72 ns (rise) and 0.76 ns (fall) longer than that of release 1.5's layout
written by the same scripts (section 2, run r67), which was not taken again
on release 1.9's. The files are listed below.

.. table:: Hand-off views

   ==============================  ==========================================  ===============================
   File                            Contents                                    Written by
   ==============================  ==========================================  ===============================
   ``flinders_cov.gds``            routed layout with filler cells and the     copy of the flow's stream
                                   SRAMs, no metal or active fill
   ``flinders_cov.lef``            abstract: outline, pins with their antenna  ``write_abstract_lef``, then
                                   model, obstructions                         ``scripts/handoff_antenna.py``
   ``flinders_cov_antenna.csv``    antenna figures of every signal pin and     ``scripts/handoff_antenna.py``
                                   the chip wire that each admits (10.5)
   ``flinders_cov.v``              flat netlist with scan chains, clock tree   ``write_verilog``
                                   and filler cells
   ``flinders_cov_pins.csv``       pin, edge, layer and position in um of      the database's pin shapes
                                   every signal pin
   ``flinders_cov_slow.spef``      parasitics, slow corner                     OpenRCX
   ``flinders_cov_fast.spef``      parasitics, fast corner                     OpenRCX
   ``flinders_cov_slow.lib``       timing model, slow corner                   ``write_timing_model``
   ``flinders_cov_fast.lib``       timing model, fast corner                   ``write_timing_model``
   ``flinders_cov_func.sdc``       functional constraints, values resolved     ``write_sdc``
   ``flinders_cov_shift.sdc``      scan shift constraints, values resolved     ``write_sdc``
   ``flinders_cov_spares.csv``     spare and tie cells: group, name, cell,     the database's instances
                                   place and orientation (section 11)
   ==============================  ==========================================  ===============================

``HANDOFF_ODB`` names another database of the results folder or, with a
path, any database. ``HANDOFF_GDS`` names its stream and ``HANDOFF_DIR``
another output folder. ``make handoff-check`` holds the views
to the rules of section 10.3.

10.1 Corners
------------

The two corners are built from the libraries below.

.. table:: Corners

   ======  ==================================  ==========================  ==========================
   Corner  Cells                               SRAMs                       Extraction
   ======  ==================================  ==========================  ==========================
   slow    ``sg13g2_stdcell_slow_1p08V_125C``  ``*_slow_1p08V_125C``       kit rules, C x 1.12
   fast    ``sg13g2_stdcell_fast_1p32V_m40C``  ``*_fast_1p32V_m55C``       kit rules, C x 0.88
   ======  ==================================  ==========================  ==========================

The kit's extraction rules hold a single nominal model. Sign-off scales
every capacitance of that model by 1.12 at the slow corner and 0.88 at the
fast corner, the spread of the kit's other rule sets, and keeps its
resistance. Both parasitic files carry these values, so they hold the
capacitance with which each corner was signed off, and the models and plain
constraints are written from them.

Each model holds the timing that sign-off found at its corner, with the 5%
derates of the constraints included: the slow model gives late arrivals and
late data with an early capturing clock, for setup, and the fast model gives
early arrivals and early data with a late capturing clock, for hold. The
clock-to-output arcs of the fast model are therefore the earliest arrivals
at each output, and its clock tree arcs take the early and late derates.

10.2 How the views are written
------------------------------

The abstract is written with ``-bloat_occupied_layers``. It shows the
outline, the 251 signal pins on Metal2 along the north edge, the 27 signal
pins on Metal3 along the west edge, and ``VDD`` and ``VSS`` as the TopMetal1
straps of section 8. Every layer from Metal1 to TopMetal1 carries one
obstruction over the whole area that the block uses, pins included. The SRAMs
block Metal1 to Metal4 and the block's own wiring reaches TopMetal1, so the
chip can route across the block on TopMetal2 only. TopMetal2 carries neither
a pin nor an obstruction.

Each timing model is written in an OpenROAD session of its own, which reads
only that corner's cell and SRAM Liberty, that corner's parasitics and the
functional constraints with the clock tree marked as built. With both corners
loaded in one session, the fast model takes a clock-to-output near that of
the slow model. The constraints give every input an ``sg13g2_buf_4`` driving
cell, whose delay would enter every arc of the model and the clock insertion
too. OpenSTA can neither remove a driving cell nor replace it by an input
transition, so ``set_driving_cell`` is set aside while the constraints are
read, and every input is then given a transition of 0 ns.

``write_timing_model`` leaves out timing derates. The same session
therefore times every arc of the model again with the constraints' derates
and without them, each input from an ideal edge of its own clock. A
clock-to-output table is scaled by the ratio of the derated arrival to the
plain one at the constraints' load of 10 fF, a clock tree table by the
derate itself, and a setup or hold table is shifted by the change in the
worst slack from the port. At the two arcs that the check holds to sign-off
(section 10.3) the models then agree with sign-off to 1.1 ps (run r69).

The parasitics are extracted by OpenRCX from the routed database with the
kit's rules, as sign-off extracts them, and every ground and coupling
capacitance is then scaled for the corner (section 10.1). The plain constraints of each
mode are read on the routed database with both corners and their parasitics
loaded and the tree built, then written out by ``write_sdc``. They read back
without a warning in a fresh session that lacks the project's constraint
procedures.

The pin order lists every signal pin by edge, in the order north, south,
east, west, and along the edge from west to east or from south to north. The
position is the centre of the pin from the die's south-west corner.

10.3 Checks
-----------

``make handoff-check`` reads the die, the pins and the instances of the
database and holds the views to them and to each other. Every failing item
(a pin, a master, a layer) gets a FAIL line of its own, and a view that
cannot be read fails every check that uses it. The check fails on any of the
following:

* a view is missing or empty
* the stream has a top cell other than ``flinders_cov``, a bounding box other
  than the abstract's SIZE from the origin, or a count of an SRAM master
  other than the database's
* the abstract's SIZE differs from the database's die
* the abstract's signal pins differ from the netlist's ports or the
  database's pins in count, name or direction
* the supply pins of the abstract are not exactly ``VDD`` and ``VSS``, or
  are not the TopMetal1 straps of the database alone
* the abstract has no obstruction on one of the layers Metal1 to TopMetal1
* a signal pin lacks the antenna statements of its direction (gate area on
  an input, diffusion area on an output, partial metal area on every pin),
  or its gate or diffusion area differs by more than 0.001 um2 from the sum
  of the kit's values over the pins on its net in the netlist, which is
  read with the kit's cell and SRAM LEF files as text, or the antenna table
  disagrees with the abstract
* a signal pin differs in edge, layer or position (beyond 1.5 nm) between
  the abstract, the pin order and the database, or an edge lists its pins in
  another order in one of them
* the pin order lacks a port, is out of order, or puts a pin off the edge
  and layer of section 7 (``snap_*`` and ``mat_*`` north on Metal2, the
  ring, clock, reset and test ports west on Metal3)
* the netlist and the database differ in instance count or in the count of
  an SRAM master, or the database does not hold eight SRAMs
* at either corner, a port is not a pin of the model with the netlist's
  direction, or has no timing arc, or the clock ports of the plain
  functional SDC (``clk``, ``ring_clk``) are not the pins marked as clocks
* a clock-to-output table of the fast model reaches 80% of the slow one at
  the lightest load, the sign of a pair written in one session
* the two models do not have the same clock-to-output arcs
* at either corner, an arc of the model differs by more than 5 ps from the
  sign-off's timing of the same arc: the clock-to-output arc of
  ``mat_valid`` (late at slow, early at fast) at the constraints' load, and
  the setup (slow) or hold (fast) arc of ``snap_data[0]`` from an ideal
  edge. The reference is timed on the sign-off command's own copy of the
  layout and its parasitics of that corner (``signoff run
  signoff/flinders_cov_handoff.toml --only parasitics``), with the
  functional constraints, their derates, propagated clocks and on-chip
  variation as in sign-off, and the model's ideal input edges. Both are
  timed on the same wires and agree to about 1 ps, while the corners'
  capacitance spread alone moves these arcs by 26 ps or more.
* a parasitic file lacks the design header or nets
* a plain SDC sources a file, lacks a clock, or gives a warning when read
  back
* the spare list differs from the database's spare and tie cells or their
  places, names a pin or net that the database does not, or lists as free a
  spare with an input off its group's tie nets or a load on its output

The clocks need no arc of their own. Neither do the ports that the
functional SDC holds by case analysis (``test_mode``, ``scan_en``), as
section 10.4 explains.

``make handoff-check-selftest`` runs the check on damaged copies of the
views, as listed below, and fails unless the check fails on each with the
expected item. The two spare cases need a spare in use, so the self-test
also fails on the views of a layout without one, such as release 1.5's.
The two antenna cases need only the abstract and the netlist, and ``make
handoff-antenna-selftest`` runs them in continuous integration on a
two-pin case in ``tests/cases/handoff_antenna``, after the check has passed
that case undamaged.

.. table:: Damaged views of the self-test

   ==========================================================  =========================
   Damage                                                      Expected failure
   ==========================================================  =========================
   fast model replaced by the slow one                         ``liberty_corners_apart``
   first pin taken out of the abstract                         ``lef_pin_count``
   ``snap_valid`` and ``clk`` swapped in the abstract          ``pin_edges``
   ``snap_valid`` and ``snap_ready`` swapped in the pin order  ``pin_order``
   ``snap_valid`` put west on Metal3 in the pin order          ``pin_edge_rule``
   ``VDD`` of the abstract on TopMetal2                        ``lef_supply_layer``
   obstructions taken out of the abstract                      ``lef_obstructions``
   antenna statements of ``snap_valid`` taken out              ``lef_antenna``
   gate area of ``snap_valid`` doubled                         ``lef_antenna_gate``
   abstract 2,500 um wide                                      ``gds_size``
   one SRAM taken out of the netlist                           ``netlist_macros``
   one SRAM taken out of the stream                            ``gds_macros``
   stream cut after 4 KiB                                      ``gds``
   ``mat_ready`` an output in the fast model                   ``liberty_ports_fast``
   ``mat_ready`` without arcs in the slow model                ``liberty_timing_slow``
   ``clk`` not marked as a clock in the fast model             ``liberty_clocks_fast``
   slow model replaced by the fast one                         ``liberty_signoff_slow``
   first spare in use listed as free                           ``spare_use``
   first two nets of the first spare in use swapped            ``spare_nets``
   ==========================================================  =========================

10.4 Use of the views
---------------------

The models hold the block's own delays only. The delay and transition of
the chip's drivers at the block's inputs are timed at the chip level, and
setup and hold at the inputs are given for an ideal edge. The models carry
the block's derates already (section 10.1), so the chip must apply no
derate of its own to the block's instance, or the block is derated twice.

The models are written in functional mode, with ``test_mode`` and ``scan_en``
held at 0, so those two ports carry no arcs. ``scan_in`` and ``scan_out``
carry the arcs of their own chain's clock. Scan shift at 25 MHz is timed on
the netlist with its parasitics and ``flinders_cov_shift.sdc``.

The port delays of the plain constraints are referred to the clock pin of a
register near the mean clock arrival (``-reference_pin``). They apply to the
netlist with its parasitics and have no meaning for the models.

The models list ``VDD`` and ``VSS`` as input pins without arcs, as
``write_timing_model`` writes them. They are the TopMetal1 straps of the
abstract and are connected from the chip's TopMetal2 straps as section 8
describes.

10.5 Antenna model
------------------

Every signal pin of the abstract carries the antenna model of a hard block
in the kit's single oxide model (``OXIDE1``), so that a chip's antenna
check sees the gates and diffusion behind the block's pins. The statements
are listed below. The values are in um2.

.. table:: Antenna statements of a signal pin

   ===========================  ============================================================
   Statement                    Value
   ===========================  ============================================================
   ``ANTENNAPARTIALMETALAREA``  merged area of the pin's net on one metal layer (wires, via
                                enclosures and patches), joined to the pin once that layer
                                is made; one statement for each layer used
   ``ANTENNAPARTIALCUTAREA``    cut area of the net's vias on one via layer, joined likewise
   ``ANTENNADIFFAREA``          diffusion of the net's driver and antenna diodes. For an
                                input, what is joined by the layer of its gate area. For an
                                output, what is joined at the lowest layer from the pin's
                                own upwards that joins any, with that layer named
   ``ANTENNAGATEAREA``          gate area of the net's loads at the lowest layer from the
                                pin's own upwards that joins a gate, with that layer named
   ===========================  ============================================================

``scripts/handoff_antenna.py`` writes the statements in OpenROAD from the
routed database. It decodes each pin's wires and joins wire, via and cell
pin shapes layer by layer from the pin upwards, so a gate or diode that the
net reaches only through a higher layer is not counted at a lower one. The
gate and diffusion areas are the kit's values in the cell and SRAM abstracts
that the database holds. The generator stops, naming the pin, on an input
without a gate behind it, an output without a diffusion, a cell pin that
the wire does not reach, or a wire that it cannot decode. On release 1.6's
layout the loads of every pin are joined at one layer, so the written areas
equal the sums over the whole net that ``make handoff-check`` recomputes
from the netlist. The figures of the abstract are listed below.

.. table:: Antenna figures of release 1.6's pins

   ============================================  ======================================
   Figure                                        Value
   ============================================  ======================================
   Inputs, outputs                               121, 157
   Layer of the gate area, inputs                Metal2 23, Metal3 52, Metal4 23,
                                                 Metal5 23
   Inputs with an antenna diode inside           19
   Gate areas of the inputs                      0.1092 (108 inputs), 0.3146 (6),
                                                 0.7254 (3), 1.5392 (1), 2.9016 (3)
   Diffusion areas of the outputs                1.4136 (148), 0.7068 (8), 2.8272 (1)
   Outputs whose driver joins only on Metal5     3 (``mat_data[2]``, ``[4]``, ``[7]``)
   ============================================  ======================================

The antenna table (``flinders_cov_antenna.csv``) has one row for each
signal pin, with its direction, its gate and diffusion areas and their
layers as in the abstract, and for an input the two figures below.

OpenROAD's ``check_antennas`` reads only the gate and diffusion areas of a
block's pin. It ignores the layer named on them and the partial areas, and
judges a chip wire into an input against the gate area alone. The antenna
table therefore gives, for each input, the block's metal that is charged
into the gate while the pin's own layer is made (``block_metal_um2``) and
the chip wire area on that layer which the kit's ratio admits after it
(``chip_metal_um2``). The block's metal is the pin's piece on its own layer
and, below it, only the pieces that reach the gate while they are made. It
is 0 on the 82 inputs whose gate is joined only on a higher layer, because
the chip's wire on the pin's layer is then not joined to a gate while it is
made.

The smallest gate area behind an input is 0.1092 um2, on 108 inputs, 90 of
them without a diode. Alone, it admits 200 times its area, 21.84 um2, of
chip wire on any one layer. The longest wire of minimum width that this
admits on each layer is listed below. With the block's own metal the
tightest input is ``rst_n``, which admits 14.96 um2, or 74.8 um of Metal3.

.. table:: Longest chip wire into an input of 0.1092 um2 without a diode

   ==========  ==================  ===========
   Layer       Minimum width (um)  Length (um)
   ==========  ==================  ===========
   Metal1      0.16                136.5
   Metal2      0.20                109.2
   Metal3      0.20                109.2
   Metal4      0.20                109.2
   Metal5      0.20                109.2
   TopMetal1   1.64                13.3
   TopMetal2   2.00                10.9
   ==========  ==================  ===========

``make chip-trial`` places the abstract in a test top in OpenROAD, as a
chip team would, and reports the items below. The wires of the antenna
cases are laid on the pin's own layer from the block's edge, so the
checker's ratio is the wire's area over the pin's gate area.

.. table:: Items of the chip trial

   ================================  ===========================================================
   Item                              Passes when
   ================================  ===========================================================
   ``routing_pins``                  every signal pin is joined to a top port by the router
   ``routing_violations``            the detailed router leaves no violation
   ``antenna_top``                   ``check_antennas`` flags no net of the routed top
   ``antenna_input_0.9x``            a wire of 0.9 times the admitted length into the input of
                                     smallest gate area without a diode is not flagged
   ``antenna_input_1.1x``            the same at 1.1 times is flagged
   ``antenna_input_diode``           an ``sg13g2_antennanp`` beside the pin clears it
   ``antenna_input_stripped``        with the pin's statements taken out, the wire goes
                                     unflagged, so the values are read
   ``antenna_output``                a long wire from the output of smallest diffusion area
                                     into an ``sg13g2_buf_1`` is not flagged
   ``antenna_output_stripped``       the same is flagged without the pin's diffusion area
   ``supply_VDD``, ``supply_VSS``    the TopMetal2 straps of section 8 land with a via on
                                     every crossing with a block strap of the same net, and
                                     on none of the other net
   ================================  ===========================================================

11 Spare cells
==============

Release 1.5 holds 106 groups of spare cells for a later change made in the
metal and via masks alone (specification section 5.1). A group holds one
scan flip-flop (``sg13g2_sdfrbpq_1``), two ``sg13g2_mux2_1``, two
``sg13g2_a21o_1``, one ``sg13g2_or4_1``, two ``sg13g2_and2_1``, two
``sg13g2_inv_2``, one ``sg13g2_buf_4`` and one ``sg13g2_dlygate4sd3_1``,
with four ``sg13g2_tielo`` cells that tie every input low. Every standard
cell of the block lies within 200 um of a complete group. The spares change
no function, draw only leakage (about 0.3 uW), and are on no clock tree and
no scan chain.

``flinders_cov_spares.csv`` lists every spare and tie cell, one row each,
with the columns below. ``make handoff-check`` holds it to the layout.

.. table:: Spare list columns

   ===============  ==========================================================
   Column           Contents
   ===============  ==========================================================
   ``group``        group, ``g00`` to ``g105``
   ``name``         instance name, ``spare_gNN_KINDi`` or ``spare_gNN_tieK``
   ``cell``         library cell
   ``x_um``         lower-left corner, um from the die's south-west corner
   ``y_um``
   ``orientation``  ``R0`` or ``MX``, as the row
   ``state``        ``free``, ``used`` or ``tie`` (a tie cell)
   ``nets``         pins in use and their nets, empty for a free spare
   ===============  ==========================================================

A spare is in use once a change has moved an input off its group's tie nets
or connected its output. Its ``nets`` then names each such pin with its net,
inputs first and separated by spaces (for example
``A=held_event Y=held_event_n``). Inputs that are not named stay tied low.
A tie cell's row names its tie net. Net names are written as in a change
file, without the escapes of the netlist.

Release 1.6 puts 16 spare cells of groups g03, g22 and g04 to use for the
input-held flag (specification section 5.2), and 103 groups stay complete.
The change moved no cell, routed only its 44 nets again, and changed the
masks of Metal1 to Metal4 and Via1 to Via3. The front-end layers, Via4,
Metal5, TopVia1 and TopMetal1 keep release 1.5's shapes. On release 1.6's
layout every standard cell lies within 259 um of a complete group, and 523
cells lie farther than 200 um (run r60). The farthest, at (348, 380) um,
lies beside groups g04 and g22, now in use.

.. table:: Spares in use in release 1.6

   =====  =====================================  ====================================
   Group  Cells in use                           Function
   =====  =====================================  ====================================
   g03    flip-flop, one AND-OR, two inverters,  the flag and its set and clear, a
          buffer                                 repeater of the event and one of the
                                                 flag, the flip-flop's scan enable
   g22    flip-flop, two multiplexers, two       bit 45 of the status holding
          ANDs, one AND-OR, two inverters,       register, the event, the copy's
          buffer                                 load, the ring capture, two
                                                 repeaters, the scan enables of two
                                                 flip-flops
   g04    flip-flop, buffer                      bit 45 of the ring's status copy
                                                 and a repeater of its output
   =====  =====================================  ====================================

A fix that uses spares is made by the block's owner. The changed pins are
reconnected, only the changed nets are routed again, and every cell, the
fill and all other wiring stay in place, so only the metal and via masks
change. The block is then signed off again, and its GDS, netlist,
parasitics and Liberty models are issued again, with the chain lengths of
section 6 where a spare flip-flop joins a chain. The abstract and the pin
order do not change, so the chip's floorplan takes the changed block as it
is. Rule 8 of section 12 stands, so no chip wiring runs over the spares.

12 Integration rules
====================

The chip must meet the following rules.

1. Hold ``test_mode`` and ``scan_en`` at 0 in function. The constraints and
   the models assume both, and the macros are disabled while ``scan_en`` is
   high.
2. Run ``clk`` at 137.5 MHz and ``ring_clk`` at no more than 20 MHz.
   ``ring_clk`` may stop between any two edges.
3. Drive ``rst_n`` low for at least 3 rising edges of ``clk`` with ``clk``
   running, and ``ring_rst_n`` low for at least 2 rising edges of
   ``ring_clk``. Start no ring operation before the 3rd rising edge of
   ``ring_clk`` after ``ring_rst_n`` rises.
4. After every core reset, apply a ring update with ``enable`` at 1 before
   snapshots are expected to be accepted.
5. Keep the delays outside the block within the budgets of section 4,
   counted from the block's mean register clock arrival. That is 3.3 ns in
   and 2.9 ns out for the snapshot and matrix ports, and 25 ns in and out for
   the ring ports, with a minimum of 0 ns everywhere.
6. The budgets hold for an ``sg13g2_buf_4`` driving each input and a load of
   10 fF on each port. Where the chip's driver is weaker or its load heavier,
   time the interface again at the chip level with the models.
7. Connect ``VDD`` and ``VSS`` by TopMetal2 straps running east to west over
   the block's TopMetal1 pins, at most 150 um apart for each net, with a via
   at every crossing with a strap of the same net.
8. Route nothing over the block on Metal1 to TopMetal1. Only TopMetal2 is
   free over the block, and fill is allowed as rule 12 says.
9. Connect the north pins to the radar data fabric in the order of section 7,
   and the west pins to the clocks, resets, host ring and tester.
10. In scan, hold ``test_mode`` at 1 and shift with ``scan_en`` at 1 at
    25 MHz on both clocks, within the 10 ns budgets of section 4.
11. Check the antennas of the chip's wires into the block with the
    abstract. ``check_antennas`` reads each pin's gate and diffusion area
    but not the block's own metal, so keep the chip's wire on an input's
    pin layer within the pin's ``chip_metal_um2`` of the antenna table
    (section 10.5), or place an ``sg13g2_antennanp`` beside the pin.
12. Fill over the block only as section 8.1 allows, and make up the
    block's density on the chip.
