.. ============================================================================
.. release_notes.rst  -  release 1.4 of the flinders-cov block
.. ============================================================================

=========================
flinders-cov release 1.4
=========================

1 Release
=========

Release 1.4 delivers ``flinders_cov``, the Toeplitz-averaged covariance
engine, as one flat hard block on IHP SG13G2 with eight SRAM macros, for a
core clock of 137.5 MHz (7.272 ns) and a ring clock of 20 MHz. The block is
signed off. It adds two sticky status flags, ``sat_output`` (status bit 43)
and ``sat_sum`` (bit 44), which record that the readout limited an output
value to 16 bits or a bank limited a lag sum to 32 bits (specification
section 4.5, interface section 3.6). The flags were made as an ECO on
release 1.3's routed layout, with release 1.3's ports, pins, pin order,
outline, placement and clock tree kept. The ECO added 54 cells and
rerouted 165 nets, and its stage took 17 minutes (21 in the candidate run r54).

The release commit is 8c2332e. Its release run, r55, was one ``make
signoff`` in a clean checkout of that commit with an empty build folder, at
the Makefile's default of seven threads. That run rebuilt release 1.3's
layout, signed it off with ``signoff/flinders_cov.toml``, ran the ECO on it
and signed the result off with ``signoff/flinders_cov_status.toml``. Both
gave ``SIGNOFF PASS`` with ``record`` and every goal among the checks
passed, and the project's scan-shift, four-state and table-reset checks
passed on both layouts. The first invocation's sign-off of the ECO's layout
was ended by the kernel for want of memory, while a third sign-off run and
the hand-off views ran beside it. ``make signoff`` was then run once more in
the same checkout, rebuilt nothing, and gave the results above
(``runs/r55_release.rst``). In the same checkout ``signoff run
signoff/flinders_cov_status.toml --release`` gave ``SIGNOFF PASS``, and
``make handoff``, ``make handoff-check`` and ``make handoff-compare`` built
and checked the views. ``runs/signoff.csv`` at the release commit holds the
ECO configuration's figures of the candidate run r54, which ``record``
compared. These notes and the run records are committed after the release
commit, and no input of the build changes with them.

Release 1.3 (commit 1460252, run r51), release 1.2 (commit 6818fd4, run
r46), release 1.1 (commit d52217f, run r45) and release 1.0 (commit
107c435, run r41) are superseded.

2 Delivered views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
saturation-flag ECO's final database and layout stream. The integration notes (section 10)
describe how each is written and what ``make handoff-check`` holds it to.

.. table:: Views of release 1.4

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

``make handoff`` built the ten views from the ECO's layout of r55, and ``make
handoff-check`` passed all 36 of its items, with both plain constraint files
reading back without a warning. The check found 278 signal pins alike in
the LEF, the pin order and the layout (251 on Metal2 along the north edge,
27 on Metal3 along the west edge), ``VDD`` and ``VSS`` on TopMetal1 only,
200,855 instances and the eight SRAMs alike in the netlist and the layout,
the stream's top cell with the LEF's size, and every port in both Liberty
models with an arc, but the two clocks and the constant ``scan_en`` and
``test_mode``. The fast models' clock-to-output is 0.44 to 0.45 of the slow
models'. ``make handoff-compare`` found the LEF and the pin order equal,
byte for byte, to those written by the same scripts from release 1.3's
layout, so the abstract is unchanged and the Liberty models, netlist,
parasitics and constraints are renewed.

3 Targets and results
=====================

The table gives each target of the specification, and each goal of the ECO
in ``signoff/flinders_cov_status.toml``, against the figure of the release
run r55 on the ECO's layout, with release 1.3's figure on its own layout in
the same run beside it.

.. table:: Targets and results of release 1.4

   =====================================  =====================  ============================  ====================
   Target                                 Specification or goal  Release 1.4 (r55)             Release 1.3 (r55)
   =====================================  =====================  ============================  ====================
   Core clock, setup at slow (func)       7.272 ns, met;         +0.478 ns                     +0.575 ns
                                          goal 0.364 ns
   Setup at typical and fast              met; goal 0.364 ns     +1.789, +2.479 ns             +1.790, +2.480 ns
   Hold, every mode and corner            met; goal 0.030 ns     +0.058 ns at fast             +0.058 ns at fast
   Removal of ``rst_n``, shift, fast      met                    +0.216 ns                     +0.216 ns
   Shift mode, setup at slow              met; goal 0.364 ns     +2.400 ns                     +2.401 ns
   Slew, capacitance and fanout           within limits          within, at every corner       within
   Clock slew at typical                  150 ps; goal 135 ps    94.6 ps                       94.6 ps
   Clock skew at port registers, slow     500 ps (func),         0.343 ns in func, 0.572 ns    the same
                                          1,200 ps (shift)       in shift
   Snapshot rate, balanced, 3 lanes       26 cycles              26.0, also on both netlists   26.0
   Matrix stream                          312 cycles             312                           312
   Bench, RTL and netlists                bit-exact              every run on the patched      every run
                                                                 RTL, the resynthesized and
                                                                 the ECO's final netlist
   Coverage, lines and branches           90%                    99.82%, 98.42%                99.82%, 98.39%
   Mutants, all and control               85%, 70%               100.0%, 90.0%                 100.0%, 90.0%
   Static IR drop                         3% per rail            0.08% (0.91 mV)               0.08%
   DRC (main rules), LVS, antennas        clean                  clean                         clean
   Scan chains                            8                      8, all 12,400 flip-flops,     8, 12,390
                                                                 shift simulated
   Cells added by the ECO                 goal: at most 120      54, none removed, resized     --
                                                                 or moved
   Nets rerouted by the ECO               reported               165                           --
   ECO stage time                         reported               17 minutes (21 in r54)        --
   Placed cells                           about 33,000 planned   67,535 (47,683 synthesized    67,465 (48,224)
                                                                 from the patched RTL)
   Cell area                              goal: at most          1,446,184 um2                 1,444,946 um2
                                          1,474,336 um2
   Power, sustained workload, typical     goal: at most          115.1 mW                      115.0 mW
                                          126.0 mW
   =====================================  =====================  ============================  ====================

The power splits into 18.0 mW of clock network, 33.2 mW of sequential cells,
15.1 mW of combinational cells and 48.8 mW in the SRAMs, as in release 1.3.
The goals are the ECO's own, each with its reason in
``signoff/flinders_cov_status.toml``; they hold release 1.3's margins, and
the clock slew bar of 135 ps is set there under ``[limits]`` as a tighter
bar than the specification's. The patched RTL synthesizes to 47,683
cells, 541 fewer than release 1.3's 48,224, which is the reference of the
equivalence check only; the cause was not traced. The ECO's layout keeps
release 1.3's cells and adds its own.

4 Timing margins
================

The margins below are the sign-off command's, on its own extraction of the
ECO's layout with 5% derate and the specification's uncertainty, in both
modes at each corner. The worst path of each is named by its start and
end; ``runs/r55_paths.rst`` gives each path in full.

.. table:: Timing margins of release 1.4

   =====  ======  ==============  ============================================================
   Mode   Check   Corner          Margin and worst path
   =====  ======  ==============  ============================================================
   func   setup   slow            +0.478 ns, bank 2's loop select to its saturation event register
   func   hold    slow            +0.227 ns, bank 0's loop register to the stream buffer (scan chain)
   func   setup   typical         +1.789 ns, ``mat_ready`` to the skid register
   func   hold    typical         +0.121 ns, matrix store word to matrix store word (scan chain)
   func   setup   fast            +2.479 ns, ``mat_ready`` to the skid register
   func   hold    fast            +0.058 ns, matrix store word to matrix store word (scan chain)
   shift  setup   slow            +2.400 ns, ring update register to the issue sequencer's memory write
   shift  hold    slow            +0.227 ns, bank 0's loop register to the stream buffer (scan chain)
   shift  setup   typical         +4.288 ns, ring update register to the core control's refused-write flag
   shift  hold    typical         +0.121 ns, matrix store word to matrix store word (scan chain)
   shift  setup   fast            +5.361 ns, ring update register to the core control's refused-write flag
   shift  hold    fast            +0.058 ns, matrix store word to matrix store word (scan chain)
   =====  ======  ==============  ============================================================

The least setup margin is now the ECO's own path, from bank 2's loop select
register through the loop's limit logic, the new tap buffer, OR gate and
event gate into the event register. Release 1.3's worst, in the scaler's
multiplier, keeps +0.575 ns. The least hold margin is the matrix store's
scan-chain path from word 26 to word 32 in both modes at the fast corner,
as in release 1.3, and the removal check of ``rst_n`` holds +0.216 ns in
shift at fast.

5 Checks
========

The sign-off command's release run passed every check on both layouts,
among them the bench and gate-level simulation of every run on the
synthesized and final netlists (the directed same-lag run, the new
saturation runs and the sustained workload included), coverage and mutants,
equivalence (on the ECO's layout against the resynthesized patched RTL),
the frozen check of the ECO's layout against release 1.3's, crossings,
structure, placement, macros, power grid, routing, antennas, power, IR
drop, DRC, LVS, the goals of each configuration and the record of the
candidate run. The project's own scripts passed on both layouts: scan shift
through all eight chains, the four-state check of the control outputs after
reset, and the table-reset check on the frozen and the patched RTL.

The following was not run. The kit's extra DRC rules and the density check
are left out of both sign-off configurations, because with the extra rules
the deck had not ended after 90 minutes on a stream of this block (run
r11), and a release of a block of this size runs the main rules. The
stricter antenna deck that counts only drivers on lower metals was not run.
Flat timing across a hierarchy does not apply, since the block is the only
level, and no planted fault is listed for the command's fault check.

6 Changes since release 1.3
===========================

The function gains the two saturation flags, and nothing else changes at
the ports, in the ring or in the timing of any other status bit. Release
1.3's RTL, bench, model, constraints and flow scripts are unchanged, and
``make signoff`` still rebuilds its layout exactly. The RTL, model and
bench changes are patches in ``eco/status_flags``, applied to a copy in
``build/eco_src``. The new section of the specification (4.5) and of the
interface (3.6) were reviewed by one reviewer who had no part in them and
got only the requirements and those sections (DR-46 to DR-52). The bench
passes on the patched RTL, the resynthesized netlist and the ECO's final
netlist, with the three existing runs that limit values (``saturation``,
``same_lag``, ``weight_port``) expected again with the flags set and three
new runs (``status_output``, ``status_sum``, ``status_clear``), and the
two-lane run ``status_lanes2``. Mutants on the patched RTL score 100.0% and
90.0%, one of them in the new logic, caught. Each change below names the
run that decided it.

.. table:: Changes of release 1.4

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   Status bits 43 ``sat_output`` and 44 ``sat_sum``, sticky,      r54, r55
   cleared by ``clear_errors`` and a core reset (specification
   section 4.5, DR-46 to DR-52)
   The flags' event registers take each loop's limit nets         r53, r54
   through a buffer of their own, so the loops gain one pin and
   no wire
   The ECO stage starts incremental routing before its first      r52, r53
   cell and fails on a net left without wires
   Extraction, the hold of the ECO's inputs in modes ``func``     r52, r54
   and ``shift`` and the fill run in sessions of their own
   ``make signoff`` signs off release 1.3's layout and the        r55
   ECO's, each with its own configuration, side by side
   ``make handoff-compare``: the abstract and pin order equal     r55
   release 1.3's
   DR-31: the exact bound of 113 cycles for tables with present   --
   hole ends, and its worst table in ``make scaler-cycles``
   ============================================================  ===========

7 Changes from release 1.2 to 1.3
=================================

The function, the interface and the latency are unchanged. The product
lanes' RTL changed after freeze, with the same ports and latency. The
changed section of the specification (6.4) was reviewed by one reviewer who
had no part in it and got only the requirements and that section (DR-41 to
DR-45, all fixed), and the bench, equivalence, coverage and mutants passed
on the changed RTL. Each change below names the run that decided it.

.. table:: Changes of release 1.3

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
   ``sg13g2_buf_8``: 19 levels in place of 26, 0.6 ns less        r49
   insertion delay at slow
   SRAM clock taps reach 1,600 um from an ``sg13g2_buf_16``       r48
   Hold and removal are repaired in mode ``shift`` after the      p05, r47
   tree: ``rst_n`` removal from +0.007 to +0.216 ns
   The ECO repairs setup with a margin of 0.6 ns and splits       r47, r49
   clock nets over the fanout limit
   The ECO repairs hold a second time on the extraction of its    r50
   routed result: hold from +0.0116 to +0.058 ns
   The goals of release 1.3 in ``signoff/flinders_cov.toml``      r47
   DR-40 closed by a cycle trace of the scaler's pass 2           f05
   ============================================================  ===========

Lane regions and lane boxes were tried for the lanes' placement and not
taken (runs p03 and p04), and so were stronger timing weights in global
placement (p06). The lanes are still spread by the placer; the carry-save
form took their paths out of the worst instead.

8 Changes from release 1.1 to 1.2
=================================

The function, the model and the interface are unchanged. Each change below
names the run that decided it. The changed sections of the specification
(3.4 to 3.6 and 6.2) were reviewed by one reviewer who had no part in them
and got only the requirements and those sections (DR-34 to DR-40).

.. table:: Changes of release 1.2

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

9 Changes from release 1.0 to 1.1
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

10 Open items
=============

None stands in ``signoff/pending``. The following are known and left open.

- Two mutants survive (102 and 108), and the mutant bars are met (README).
- The product lanes are still spread by the placer: a lane's first stage
  lies up to 683 um from its second, and the second up to 1,265 um from the
  bank's capture registers (``make lane-report``, run r49). Neither a region
  (run p03) nor a box at the bank's mouth (run p04) held them, and the
  crossing is not registered in the RTL.
- The ECO's path into bank 2's event register sets the release's setup
  margin (+0.478 ns). It meets the goal by 0.114 ns. Release 1.3's worst
  path, in the scaler's multiplier, passes a hold delay cell
  (``sg13g2_dlygate4sd3_1``, 0.70 ns at slow) and drive-1 buffers between
  its first register and its logic (``runs/r51_paths.rst``).
- The flags report a limit since the last clear, not which matrix holds
  it, and an event between a read and a clear is lost (DR-46). Software
  can't tell release 1.3 from 1.4 by status while nothing is limited
  (DR-52).
- Bank 0's event register is stitched ahead of a register on another clock
  leaf. Its shift link holds +0.189 ns at fast on the ECO's extraction.
- 2,415 drive-1 cells still drive nets over 100 um (run r49), most of
  them registers under 200 um, which the drive rule leaves at drive 1 for
  area.
- The RTL gives 48,224 synthesized cells, about 1.5 times the planned
  33,000, and 67,535 once placed in release 1.4, with the tree, repairs and
  the ECO (``make cell-table`` counts release 1.3's stages only).
