.. ============================================================================
.. release_notes.rst  -  release 1.5 of the flinders-cov block
.. ============================================================================

=========================
flinders-cov release 1.5
=========================

1 Release
=========

Release 1.5 delivers ``flinders_cov``, the Toeplitz-averaged covariance
engine, as one flat hard block on IHP SG13G2 with eight SRAM macros, for a
core clock of 137.5 MHz (7.272 ns) and a ring clock of 20 MHz. The block is
signed off. Its function is release 1.4's, with the saturation flags
(status bits 43 and 44). It adds 106 groups of spare cells, placed into
release 1.4's routed layout, so that a fault found after the base masks are
made can be fixed in the metal and via masks alone (specification section
5.1). The stage added 1,696 cells, moved no start cell, rerouted 867 nets
and took 12 minutes, and release 1.4's pins, pin order, outline, placement,
clock tree and logic are kept.

The release commit is 4dab463. Its release run, r57, was one ``make
signoff`` in a clean checkout of that commit with an empty build folder, at
the Makefile's default of seven threads. That run rebuilt release 1.3's
layout and signed it off with ``signoff/flinders_cov.toml``, ran the
saturation-flag ECO on it and signed that off with
``signoff/flinders_cov_status.toml``, then ran the spare stage on release
1.4's layout and signed that off with ``signoff/flinders_cov_spares.toml``.
All three gave ``SIGNOFF PASS`` with ``record`` and every goal among the
checks passed. The project's scan-shift, four-state and table-reset checks
passed on all three layouts, the spare reach check and its self-test
passed, and the metal-only trial passed ``frozen`` with ``base_layers`` on a
scratch copy that is not released (``runs/r57_release.rst``). In the same
checkout ``signoff run signoff/flinders_cov_spares.toml --release`` gave
``SIGNOFF PASS``, and ``make handoff``, ``make handoff-check`` and ``make
handoff-compare`` built and checked the views. ``runs/signoff.csv`` at the
release commit holds the spares' configuration's figures of the candidate
run r56, which ``record`` compared. These notes and the run records are
committed after the release commit, and no input of the build changes with
them.

Release 1.4 (commit 8c2332e, run r55), release 1.3 (commit 1460252, run
r51), release 1.2 (commit 6818fd4, run r46), release 1.1 (commit d52217f,
run r45) and release 1.0 (commit 107c435, run r41) are superseded.

2 Delivered views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
spares' final database and layout stream. The integration notes (sections
10 and 11) describe how each is written and what ``make handoff-check``
holds it to.

.. table:: Views of release 1.5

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
   ``flinders_cov_spares.csv``  spare list: group, name, cell and place of
                                every spare and tie cell
   ===========================  ================================================

``make handoff`` built the eleven views from the spares' layout of r57, and
``make handoff-check`` passed all 38 of its items, with both plain
constraint files reading back without a warning. The check found 278
signal pins alike in the LEF, the pin order and the layout (251 on Metal2
along the north edge, 27 on Metal3 along the west edge), ``VDD`` and
``VSS`` on TopMetal1 only, the instances and the eight SRAMs alike in the
netlist and the layout, the stream's top cell with the LEF's size, every
port in both Liberty models with an arc but the two clocks and the constant
``scan_en`` and ``test_mode``, and the 1,696 rows of the spare list placed
as in the layout. ``make handoff-compare`` found the LEF and the pin order
equal, byte for byte, to those written by the same scripts from release
1.3's layout, so the abstract is unchanged and the Liberty models, netlist,
parasitics and constraints are renewed.

3 Targets and results
=====================

The table gives each target of the specification, and each goal of
``signoff/flinders_cov_spares.toml``, against the figure of the release run
r57 on the spares' layout, with release 1.4's figure on its own layout in
the same run beside it.

.. table:: Targets and results of release 1.5

   =====================================  =====================  ============================  ====================
   Target                                 Specification or goal  Release 1.5 (r57)             Release 1.4 (r57)
   =====================================  =====================  ============================  ====================
   Core clock, setup at slow (func)       7.272 ns, met;         +0.478 ns                     +0.478 ns
                                          goal 0.364 ns
   Setup at typical and fast              met; goal 0.364 ns     +1.789, +2.479 ns             +1.789, +2.479 ns
   Hold, every mode and corner            met; goal 0.030 ns     +0.058 ns at fast             +0.058 ns at fast
   Shift mode, setup at slow              met; goal 0.364 ns     +2.400 ns                     +2.400 ns
   Slew, capacitance and fanout           within limits          within, at every corner       within
   Clock slew at typical                  150 ps; goal 135 ps    94.6 ps                       94.6 ps
   Clock skew at port registers, slow     500 ps (func),         0.343 ns in func, 0.573 ns    the same
                                          1,200 ps (shift)       in shift
   Snapshot rate, balanced, 3 lanes       26 cycles              26.0, also on both netlists   26.0
   Matrix stream                          312 cycles             312                           312
   Bench, RTL and netlists                bit-exact              every run on the patched      the same
                                                                 RTL, the resynthesized and
                                                                 the final netlist
   Coverage, lines and branches           90%                    99.82%, 98.42%                the same
   Mutants, all and control               85%, 70%               100.0%, 90.0%                 the same
   Static IR drop                         3% per rail            0.08% (0.91 mV)               0.08%
   DRC (main rules), LVS, antennas        clean                  clean                         clean
   Scan chains                            8                      8, all 12,400 functional      8, 12,400
                                                                 flip-flops, shift simulated;
                                                                 106 spares tied off
   Spare reach                            every cell within      191.4 um at most              --
                                          200 um of a group
   Cells added                            goal: exactly 1,696    1,696, none removed,          54
                                                                 resized or moved
   Nets rerouted                          reported               867                           165
   Stage time                             reported               12 minutes                    16 minutes
   Metal-only trial, frozen               base_layers kept       passes, 8 nets rerouted       --
   Placed cells                           about 33,000 planned   69,231                        67,535
   Cell area                              goal: at most          1,470,802 um2                 1,446,184 um2
                                          1,474,336 um2
   Power, sustained workload, typical     goal: at most          115.1 mW                      115.1 mW
                                          126.0 mW
   =====================================  =====================  ============================  ====================

The power splits into 18.0 mW of clock network, 33.2 mW of sequential
cells, 15.1 mW of combinational cells and 48.8 mW in the SRAMs, as in
release 1.4, and the spares add 0.3 uW of leakage. The goals are the
spares' configuration's own, each with its reason in
``signoff/flinders_cov_spares.toml``. They hold release 1.4's margins, add
the exact count of added cells, and the clock slew bar of 135 ps is set
there under ``[limits]`` as a tighter bar than the specification's. The
reach goal is measured by the project's ``make spare-reach``, which the
sign-off command does not measure.

4 Timing margins
================

The margins below are the sign-off command's, on its own extraction of the
spares' layout with 5% derate and the specification's uncertainty, in both
modes at each corner. The worst path of each is named by its start and
end; ``runs/r57_paths.rst`` gives each path in full.

.. table:: Timing margins of release 1.5

   =====  ======  ==============  ============================================================
   Mode   Check   Corner          Margin and worst path
   =====  ======  ==============  ============================================================
   func   setup   slow            +0.478 ns, bank 2's loop select to its saturation event register
   func   hold    slow            +0.227 ns, bank 0's loop register to the stream buffer (scan chain)
   func   setup   typical         +1.789 ns, ``mat_ready`` to the skid register
   func   hold    typical         +0.123 ns, matrix store word to matrix store word (scan chain)
   func   setup   fast            +2.479 ns, ``mat_ready`` to the skid register
   func   hold    fast            +0.058 ns, matrix store word to matrix store word (scan chain)
   shift  setup   slow            +2.400 ns, ring update register to the issue sequencer's memory write
   shift  hold    slow            +0.227 ns, bank 0's loop register to the stream buffer (scan chain)
   shift  setup   typical         +4.288 ns, ring update register to the core control's refused-write flag
   shift  hold    typical         +0.123 ns, matrix store word to matrix store word (scan chain)
   shift  setup   fast            +5.361 ns, ring update register to the core control's refused-write flag
   shift  hold    fast            +0.058 ns, matrix store word to matrix store word (scan chain)
   =====  ======  ==============  ============================================================

The spares leave the worst paths of release 1.4 in place. The least setup
margin is the saturation-flag ECO's path, from bank 2's loop select
register through the loop's limit logic, the tap buffer, OR gate and event
gate into the event register. Release 1.3's worst, in the scaler's
multiplier, keeps +0.575 ns. The least hold margin is the matrix store's
scan-chain path from word 26 to word 32 in both modes at the fast corner,
as in release 1.3, and the removal check of ``rst_n`` holds +0.216 ns in
shift at fast.

5 Checks
========

The sign-off command's release run passed every check on all three
layouts, among them the bench and gate-level simulation of every run on the
synthesized and final netlists (the directed same-lag run, the saturation
runs and the sustained workload included), coverage and mutants,
equivalence (on the ECO's and the spares' layouts against the resynthesized
patched RTL), the frozen checks of the ECO's layout against release 1.3's
and of the spares' layout against release 1.4's, crossings, structure,
placement, macros, power grid, routing, antennas, power, IR drop, DRC, LVS,
the goals of each configuration and the record of the candidate runs. The
project's own scripts passed on all three layouts: scan shift through all
eight chains with the spare flip-flops counted apart, the four-state check
of the control outputs after reset, and the table-reset check on the frozen
and the patched RTL. The spare reach check passed, and failed as it must
with group g40 taken out. The metal-only trial's ``frozen`` check passed
with ``base_layers``.

The following was not run. The kit's extra DRC rules and the density check
are left out of the sign-off configurations, because with the extra rules
the deck had not ended after 90 minutes on a stream of this block (run
r11), and a release of a block of this size runs the main rules. The
stricter antenna deck that counts only drivers on lower metals was not run.
Flat timing across a hierarchy does not apply, since the block is the only
level, and no planted fault is listed for the command's fault check.

6 Changes since release 1.4
===========================

The function, the ports, the ring, the timing of every status bit and the
abstract are release 1.4's. Release 1.3's and 1.4's sources, patches and
scripts are unchanged, and ``make signoff`` still rebuilds both layouts
exactly. The spare plan (specification section 5.1) was reviewed by one
reviewer who had no part in it and got only the requirements and that
section, with release 1.4's layout (DR-53 to DR-60). Each change below
names the run that decided it.

.. table:: Changes of release 1.5

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   106 spare groups (one scan flip-flop, eleven gates, four      r56, r57
   tie cells each) on a 185 um lattice with seven anchored
   groups and groups added for cover, every cell within 200 um
   Each group packed into the free sites that the fill marks,    r56
   so that no start cell moves; one flip-flop a group to hold
   the area goal
   Spare flip-flops counted apart by the scan-shift check, and   r56, r57
   the spare list as a hand-off view held to the layout
   The metal-only procedure (``eco/spares/metal.tcl``), tried    r56, r57
   on a scratch copy and passing ``frozen`` with
   ``base_layers``
   Use rules for a spare flip-flop: clock leaf of its            --
   registers' branch within 30 um, scan enable through the
   group's buffer, taps within the driver's room (DR-53 to
   DR-59)
   Continuous integration runs the patched model's tests and     --
   the spares' configuration's lock and design
   The ECO stage time of r55 corrected to 17 minutes             r55
   ============================================================  ===========

7 Changes from release 1.3 to 1.4
=================================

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

8 Changes from release 1.2 to 1.3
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

9 Changes from release 1.1 to 1.2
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

10 Changes from release 1.0 to 1.1
==================================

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

11 Open items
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
  the ECO, and 69,231 with the spares of release 1.5 (``make cell-table``
  counts release 1.3's stages only).
- The spares serve control and status fixes. The bank loops and the lanes
  are not to be fixed with them, since a fix through a group would leave
  bank 2's loop under the setup goal (specification section 5.1).
- A spare flip-flop can be clocked in metal only from a leaf of its
  registers' clock-gate branch within 30 um, and a net can be tapped only
  while its driver has room for the added wire (DR-55, DR-59). These are
  rules of the procedure, and no run tests them beyond the one trial.
- The metal-only trial was checked by ``frozen`` alone. Its timing and scan
  shift were not run.
- The spare stage's legalizer moved a few packed cells by up to 24 um, and
  a group's cells spread over up to 81 um. The reach is measured to the
  centre of each group's cells. The free routing tracks around the groups
  were not counted.
