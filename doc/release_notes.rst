.. ============================================================================
.. release_notes.rst  -  release 1.9 of the flinders-cov block
.. ============================================================================

=========================
flinders-cov release 1.9
=========================

1 Release
=========

Release 1.9 mends the layout of releases 1.3 to 1.8. The kit's SRAM
layouts draw NWell, Metal1, Metal2 and Metal4 up to their outline, and the
frozen floorplan abuts the backs of neighbouring bank sandwiches and the
two tables, so those layouts broke the kit's rules NW.b and M2.b along the
two abutments of the bank column and M1.b between the tables, with 2,177
markers on the routed database (run r69). The sign-off command takes the
kit's SRAMs as black boxes and passed them. The ECO stage now ends by
moving those macros apart to 2 um, in a session of its own on the repaired
database, and ``make macro-edges`` runs the kit's main and extra decks
along every macro edge of the four layouts, where it finds no marker. The
function is release 1.8's. The spacing adds, removes and moves no cell but
fill, and routes again 863 nets, those of the five moved macros and the
wires in their new ground. The saturation-flag ECO then placed one antenna
diode fewer in its own routing, so release 1.6's layout holds 69,230
placed cells against 69,231. The command's DRC on the kit's SRAMs stands as a
``tool:`` row in ``signoff/pending``, with ``make macro-edges`` in its
place (section 15).

The release commit is ccbac7b. Its release run, r69, began in the
development checkout with an empty build folder: ``make eco`` rebuilt the
routed database and the ECO with the spacing, and ``make signoff`` at that
commit rebuilt the saturation-flag ECO, the spare stage and the input-held
change on the spaced layout. All five configurations gave ``SIGNOFF PASS``
with ``record``, ``frozen`` and every goal among the checks passed, and
``make macro-edges`` passed on all four layouts. ``make handoff``, ``make
handoff-check``, ``make handoff-compare`` and ``make chip-trial`` built and
checked the views in the same checkout. The run was not made in a clean
clone, and the ECO stage ran there twice before, as ``runs/r69_macro_spacing.rst``
gives. These notes and the run records are committed after the release
commit, and no input of the build changes with them.

Release 1.8 issued the views of release 1.7 again, built from the same
signed-off layout. Its parasitic files now carry the capacitance with which
sign-off timed each corner, the kit's nominal extraction scaled by 1.12 at
slow and 0.88 at fast, and its Liberty models the sign-off's 5% derates:
late timing at the slow corner and early timing at the fast corner. The
views of release 1.7 had neither. Against the sign-off's timing of the same
arcs, their slow model gave ``clk`` to ``mat_valid`` 233 ps early and the
setup of ``snap_data[0]`` 113 ps short, and their fast model gave ``clk``
to ``mat_valid`` 100 ps late and the hold of ``snap_data[0]`` 47 ps short,
so they were optimistic for setup at slow and for hold at fast (run r67).
The models of release 1.8 agree with sign-off to 1.1 ps on those arcs, and
``make handoff-check`` now holds them to it (integration notes sections
10.1 to 10.3).

The release commit is 8d31e72. Its release run, r68, began as a clean clone
of commit 567904e with an empty build folder, whose flow, sources and
layout scripts equal those of 8d31e72, and rebuilt release 1.3's to 1.6's
layouts with the Makefile's stages at seven threads. The clone was then
moved to 8d31e72, which changes only the hand-off scripts, and ``make
handoff``, ``make handoff-check`` and ``make handoff-compare`` built and
checked the views. The layout, the function, the configurations, the
records and the sign-off of release 1.7 stood for release 1.8, and no
layout, configuration or record changed in it.

Release 1.7 delivered ``flinders_cov``, the Toeplitz-averaged covariance
engine, as one flat hard block on IHP SG13G2 with eight SRAM macros, for a
core clock of 137.5 MHz (7.272 ns) and a ring clock of 20 MHz. The block is
signed off. Its function and layout are release 1.6's without a change.
The release adds what a chip team checks before it takes a hard block into
its top: the kit's extra DRC rules, run on the layout and clean; an antenna
model on every signal pin of the abstract, with a table of each pin's
figures; a trial of the abstract in a test chip top; and the fill that the
chip may lay over the block, with the block's density and its timing with
that fill (integration notes sections 8.1, 10.5 and 12).

Release 1.7's commit is 542e487. Its release run, r66, was one ``make
signoff`` in a clean checkout of that commit with an empty build folder, at
the Makefile's default of seven threads. That run rebuilt release 1.3's
layout, ran the saturation-flag ECO on it (release 1.4), the spare stage on
that (release 1.5) and the input-held change on that (release 1.6), and
signed each off with its configuration. It then judged release 1.6's layout
once more with ``signoff/flinders_cov_handoff.toml``, which runs the kit's
main and extra rules and freezes every cell, net, wire and via against
release 1.6's final database. All five configurations gave ``SIGNOFF
PASS`` with ``record`` and every goal among the checks passed
(``runs/r66_release.rst``). In the same checkout ``signoff run
signoff/flinders_cov_handoff.toml --release`` gave ``SIGNOFF PASS``, and
``make handoff``, ``make handoff-check``, ``make handoff-compare`` and
``make chip-trial`` built and checked the views. ``runs/signoff.csv`` at the
release commit holds the new configuration's figures of the candidate run
r62, which ``record`` compared. These notes and the run records are
committed after the release commit, and no input of the build changes with
them.

Release 1.8 (commit 8d31e72, run r68) and release 1.7 (commit 542e487,
run r66) are superseded by release 1.9. Release 1.6 (commit 1c4b753, run r61), release 1.5 (commit 4dab463, run
r57), release 1.4 (commit 8c2332e, run r55), release 1.3 (commit 1460252,
run r51), release 1.2 (commit 6818fd4, run r46), release 1.1 (commit
d52217f, run r45) and release 1.0 (commit 107c435, run r41) are
superseded.

2 Delivered views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
input-held change's final database and layout stream. The integration notes
(sections 10 and 11) describe how each is written and what ``make
handoff-check`` holds it to.

.. table:: Views of release 1.9

   ============================  ================================================
   File                          Contents
   ============================  ================================================
   ``flinders_cov.gds``          routed layout with filler cells and the SRAMs,
                                 no metal or active fill
   ``flinders_cov.lef``          abstract with pins and their antenna model,
                                 obstructions and the TopMetal1 supply straps
   ``flinders_cov_antenna.csv``  antenna figures of every signal pin, with the
                                 chip wire that each input admits
   ``flinders_cov.v``            flat netlist with scan chains and clock tree
   ``flinders_cov_pins.csv``     pin order: pin, edge, layer and position
   ``flinders_cov_slow.lib``     timing model, slow corner (1.08 V, 125 C),
                                 late, derates included
   ``flinders_cov_fast.lib``     timing model, fast corner (1.32 V, -40 C),
                                 early, derates included
   ``flinders_cov_slow.spef``    parasitics, slow corner, capacitance x 1.12
   ``flinders_cov_fast.spef``    parasitics, fast corner, capacitance x 0.88
   ``flinders_cov_func.sdc``     functional constraints
   ``flinders_cov_shift.sdc``    scan shift constraints
   ``flinders_cov_spares.csv``   spare list: group, name, cell, place, state
                                 and nets of every spare and tie cell
   ============================  ================================================

``make handoff`` built the twelve views from the input-held layout of r69
with the scripts of release 1.8, and ``make handoff-check`` passed all 48
of its items, with both plain constraint files reading back without a
warning. It held the clock-to-output arc of ``mat_valid`` and the setup
(slow) or hold (fast) arc of ``snap_data[0]`` of each model within 5 ps of
the sign-off's timing of the same arc, taken on the sign-off command's own
copy of the layout and its parasitics, and the models agree to 1.1 ps.
``make handoff-compare`` found the pin order equal, byte for byte, and the
LEF equal but for its antenna statements to those written by the same
scripts from release 1.3's layout, so a chip floorplan made for releases
1.3 to 1.8 takes release 1.9 unchanged. ``make chip-trial`` passed all 11
of its items on the abstract again (section 5).

3 Targets and results
=====================

The table gives each target of the specification, and each goal of
``signoff/flinders_cov_handoff.toml``, against the figure of the release
run r69 on release 1.6's layout with the macros spaced, and the figures of
its views. Release 1.6's own configuration gave the same timing, power and
area in r69.

.. table:: Targets and results of release 1.9

   =====================================  =====================  ==============================
   Target                                 Specification or goal  Release 1.9 (r69)
   =====================================  =====================  ==============================
   Core clock, setup at slow (func)       7.272 ns, met;         +0.477 ns
                                          goal 0.364 ns
   Setup at typical and fast              met; goal 0.364 ns     +1.789, +2.479 ns
   Hold, every mode and corner            met; goal 0.030 ns     +0.058 ns at fast
   Shift mode, setup at slow              met; goal 0.364 ns     +2.400 ns
   Slew, capacitance and fanout           within limits          within, at every corner
   Clock slew at typical                  150 ps; goal 135 ps    94.6 ps
   Snapshot rate, balanced, 3 lanes       26 cycles              26.0, also on both netlists
   Matrix stream                          312 cycles             312
   Bench, RTL and netlists                bit-exact              every run on the patched RTL,
                                                                 the resynthesized and the
                                                                 final netlist
   Coverage, lines and branches           90%                    99.82%, 98.42%
   Mutants, all and control               85%, 70%               100.0%, 90.0%
   Static IR drop                         3% per rail            0.08% (0.91 mV)
   DRC, main and extra rules              clean                  862 rules, no marker
   DRC along the macro edges,             clean                  0 markers on each of the
   main and extra rules                                          four layouts
   LVS, antennas                          clean                  clean
   Cells added, removed, moved, resized   goal: exactly 0 each   0, 0, 0, 0
   Nets rerouted                          goal: exactly 0        0, every layer unchanged
   Cell area                              goal: at most          1,470,796 um2
                                          1,474,336 um2
   Power, sustained workload, typical     goal: at most          115.1 mW
                                          126.0 mW
   Antenna model of the abstract          every signal pin       278 of 278 pins
   Chip trial                             every item             11 of 11
   Models against sign-off timing         within 5 ps            1.1 ps at most
   =====================================  =====================  ==============================

The goals are the configuration's own, each with its reason in
``signoff/flinders_cov_handoff.toml``. They hold release 1.6's margins and
require that nothing of the layout change.

4 Timing margins
================

The macro spacing left the margins within a picosecond of release 1.6's.
The worst path of each mode, check and corner is listed below;
``runs/r69_paths.rst`` gives each path in full.

.. table:: Timing margins of release 1.9

   =====  ======  ==============  ============================================================
   Mode   Check   Corner          Margin and worst path
   =====  ======  ==============  ============================================================
   func   setup   slow            +0.477 ns, bank 2's loop select to its saturation event register
   func   hold    slow            +0.226 ns, bank 0's loop register to the stream buffer (scan chain)
   func   setup   typical         +1.789 ns, ``mat_ready`` to the skid register
   func   hold    typical         +0.123 ns, matrix store word to matrix store word (scan chain)
   func   setup   fast            +2.479 ns, ``mat_ready`` to the skid register
   func   hold    fast            +0.058 ns, the scaler's select store to a readout section word
   shift  setup   slow            +2.400 ns, ring update register to the issue sequencer's memory write
   shift  hold    slow            +0.226 ns, bank 0's loop register to the stream buffer (scan chain)
   shift  setup   typical         +4.288 ns, ring update register to the core control's refused-write flag
   shift  hold    typical         +0.123 ns, matrix store word to matrix store word (scan chain)
   shift  setup   fast            +5.361 ns, ring update register to the core control's refused-write flag
   shift  hold    fast            +0.058 ns, the scaler's select store to a readout section word
   =====  ======  ==============  ============================================================

With the kit's fill laid over release 1.7's block and its metal timed as
grounded wires (run r64), setup at slow fell to +0.444 ns and hold stayed
at +0.058 ns or better, both within the goals (integration notes section
8.1). That trial was not run again on release 1.9's layout.

5 Checks
========

The sign-off command's release run passed every check on all five
configurations, among them the bench and gate-level simulation of every run
on the synthesized and final netlists, coverage and mutants, equivalence,
the frozen checks of each layout against the one before it and of release
1.6's layout against its own final database, crossings, structure,
placement, macros, power grid, routing, antennas, power, IR drop, DRC with
the extra rules on release 1.6's layout, LVS, the goals of each
configuration and the record of the earlier runs in ``runs/signoff.csv``,
whose figures r69 met within their 2% without a new record. The kit's
decks along the macro edges (``make macro-edges``) found no marker on any
of the four layouts, and their self-test failed abutted pairs of the kit's
macros on NW.b, M1.b and M2.b and passed them 2 um apart. The project's own
scripts passed on all four layouts: scan shift through all eight chains,
the four-state check of the control outputs after reset (with status bit
45 read through the ring, and its self-test), and the table-reset check on
the frozen and both patched RTLs. The spare reach check, the mask list and
the metal-only trial passed as in release 1.6.

The priority of the sticky flags when an event and a clear meet in one
cycle is now proved on the patched RTL (``make held-priority``, in
continuous integration), and the proof fails as it must on a copy whose
clear wins.

The chip trial (``make chip-trial``, run r65, again in r66, r68 and r69) placed the
abstract in a test top in OpenROAD. All 278 signal pins routed from the
top's edge with no violation, and the routed top passed ``check_antennas``.
A Metal2 wire of 1.1 times the length admitted by the smallest gate area
(0.1092 um2) was flagged and one of 0.9 times was not, the kit's diode
beside the pin cleared it, and with the pin's statements taken out the
wire went unflagged. A long wire from an output into a chip buffer was
flagged only without the output's diffusion area. The chip's TopMetal2
straps of integration notes section 8 landed with a via on all 320
crossings with a block strap of each net and on none of the other net.

The following was not run. The stricter antenna deck that counts only
drivers on lower metals was not run. The density rules ran only on release
1.7's block alone, in a scratch configuration (runs r63 and r64), where they
fail on Metal1 to Metal5, TopMetal1 and TopMetal2 unfilled and on Metal1 to
Metal5 and TopMetal2 filled. Those figures are measurements for the chip,
not a verdict. The extra rules were not run on the filled copy. Flat timing
across a hierarchy does not apply, since the block is the only level, and
no planted fault is listed for the command's fault check.

6 Changes since release 1.8
===========================

The function, the configurations and the hand-off scripts of release 1.8
are unchanged. The ECO stage now ends by spacing the abutted macros, in a
session of its own on the repaired database, as below. The spacing adds,
removes and moves no cell but fill. The saturation-flag ECO's antenna
repair on its own rerouted nets placed one diode fewer (67,534 placed cells
in release 1.4's layout against 67,535).

.. table:: Changes of release 1.9

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   Bank 2's real part 1.82 um south, bank 1's imaginary part     r69
   0.18 um north, bank 1's real part 0.75 um south, bank 0's
   imaginary part 1.25 um north and the weight-count table
   2.00 um east, so that no two macros stand closer than 2 um
   (``flow/macro_spacing.tcl``)
   Their Metal5 stripes, with the vias to their pins and to the  r69
   TopMetal1 straps, moved with them; the weight-count table's
   pin vias moved along their stripes, drawn out where needed
   The moved macros' nets and the wires in their new ground      r69
   routed again (863 nets)
   ``make macro-edges`` and ``make macro-edges-selftest``: the   r69
   kit's main and extra decks along every macro edge
   ``signoff/pending``: a ``tool:`` row for the command's DRC    --
   on the kit's SRAMs
   ============================================================  ===========

7 Changes from release 1.7 to 1.8
=================================

The layout, the function, the sources, the configurations and the records
of release 1.7 are unchanged. The hand-off scripts change as below, and the
interface and specification state some behaviour of release 1.7 more fully.

.. table:: Changes of release 1.8

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   Parasitic views scaled to sign-off's capacitance: 1.12 at     r67, r68
   slow, 0.88 at fast (``adjust_rc`` after extraction)
   Liberty models with the constraints' derates: late at slow,   r67, r68
   early at fast
   ``make handoff-check`` holds one clock-to-output and one      r67, r68
   setup or hold arc of each model to the sign-off's timing,
   with a new damaged-view case
   Interface: an update holds the next snapshot issue for        --
   three cycles, and when the core sees it; the last access
   across a core reset and after a refused write; a partial
   snapshot when the enable falls; status after a ring reset;
   a matrix cut by a core reset; ``in_use`` bit order; length
   codes 5 to 7. Specification: snapshot rate for counts 0 to
   4. Integration notes: ``ring_clk`` may stop
   ============================================================  ===========

8 Changes from release 1.6 to 1.7
=================================

The layout, the function and the sources of releases 1.3 to 1.6 are
unchanged, and ``make signoff`` still rebuilds their layouts exactly. The
plan for the antenna model, the chip trial, the extra-rule run and the fill
trial was reviewed by one reviewer who had no part in it and got only the
requirements, the integration notes' sections on supplies, views and rules
and the plan (DR-69 to DR-76). Each change below names the run that
decided it.

.. table:: Changes of release 1.7

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   Configuration ``signoff/flinders_cov_handoff.toml``: release  r62, r66
   1.6's layout with the kit's extra rules, frozen whole
   against its final database written to DEF
   Antenna model on every signal pin of the abstract, walked     r65, r66
   layer by layer from the routed database, and the antenna
   table view
   ``make handoff-check`` holds the antenna model to the         r66
   netlist and the kit's abstracts; two damaged-view cases,
   also run in continuous integration on a two-pin case
   ``make handoff-compare`` sets the antenna statements aside    r66
   Chip trial of the abstract (``make chip-trial``)              r65, r66
   Fill and density: the kit's fill on a copy of the stream,     r63, r64
   its density, DRC, LVS and timing; integration notes
   section 8.1 and rules 11 and 12
   Proof of the sticky flags' set over clear, with a self-test   --
   (DR-68)
   ============================================================  ===========

9 Changes from release 1.5 to 1.6
=================================

The function gains the input-held flag, and nothing else changes at the
ports, in the ring or in the timing of any other status bit. Release 1.3's
to 1.5's sources, patches and scripts are unchanged but for the metal-only
procedure, which now routes the changed nets alone, and ``make signoff``
still rebuilds their layouts exactly. The function and the wiring plan
were reviewed by one reviewer who had no part in them and got only the
requirements, those sections and the first routed trial (DR-61 to DR-68).
Each change below names the run that decided it.

.. table:: Changes of release 1.6

   ============================================================  ===========
   Change                                                        Run
   ============================================================  ===========
   Status bit 45 ``input_held``, sticky, set by a beat offered   r60, r61
   while both snapshot halves are full, cleared by
   ``clear_errors`` and a core reset (interface section 3.7)
   The flag, bit 45 of the status holding register and of the    r60, r61
   ring's copy wired from spare groups g03, g22 and g04 in
   metal only (specification section 5.2)
   The metal-only procedure holds the masks above a given        r58, r59,
   layer: the changed nets' guides end there and every other     r60
   net loses its guides, so only the changed nets are routed
   Spare list with each spare's state and nets, held to the      r60, r61
   layout by ``make handoff-check``
   Four-state check reads status bit 45 after both resets;       r60, r61
   ``make held-masks`` lists the masks that change
   Bench: a sender that offers only while ``snap_ready`` is      r60
   high, and the runs ``held_workload``, ``held_resets`` and
   ``held_lanes2``
   Continuous integration runs the new patches' model tests      --
   and the configuration's lock and design
   ============================================================  ===========

10 Changes from release 1.4 to 1.5
==================================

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

11 Changes from release 1.3 to 1.4
==================================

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

12 Changes from release 1.2 to 1.3
==================================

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

13 Changes from release 1.1 to 1.2
==================================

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

14 Changes from release 1.0 to 1.1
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

15 Open items
=============

One row stands in ``signoff/pending``, a ``tool:`` row for the command's
DRC on every configuration. The command takes the kit's SRAMs as black
boxes and judges no rule between two of them or between a macro's drawn
NWell and metal and the block's shapes, so it passed the abutted macros of
releases 1.3 to 1.8. ``make macro-edges`` stands in for that part. The
following are known and left open.

- ``make macro-edges`` judges markers within 7 um of a macro edge, on
  strips cut 10 um to each side, and leaves out what a macro's own layout
  gives alone: 24 ``metal1_pin_Offgrid`` markers of the kit's two table
  macros. A DRC deck sees no short between nets, which LVS judges.
- The density and fill figures (runs r63 and r64) were measured on release
  1.7's layout and were not taken again on release 1.9's.

- Two mutants survive (102 and 108, numbered 109 on release 1.6's RTL),
  and the mutant bars are met (README).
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
- Release 1.6 meets the spare use rules of section 5.1 only in part: bit 45
  of the holding register is clocked from a leaf 49 um away (30 um is the
  rule), ``_070661_`` reaches 373 ps of slew at slow against the 300 ps
  bound of section 6.3, four wires run past the 200 um reach, and
  ``snap_valid`` now meets a register through four gates (specification
  section 5.2, DR-63, DR-64). The sign-off checks pass with each of them.
- An event and a clear in one cycle are still not told apart from later
  events at the ports by any bench run. The priority is proved on the
  patched RTL (DR-68), with the clock gate read as a plain wire and the
  asynchronous reset sampled at the clock, and ``equiv`` proves the layout
  equal to that RTL.
- The release 1.4 bench runs do not compare status bit 45, and the flag's
  expected value is hidden in the new runs wherever the case builder can't
  tell that the sender was held off.
- On release 1.6's layout 523 standard cells lie farther than 200 um from
  a complete spare group, the farthest 259 um (``make held-reach``).
- The metal-only trial of release 1.5 is checked by ``frozen`` alone.
- The spare stage's legalizer moved a few packed cells by up to 24 um, and
  a group's cells spread over up to 81 um. The reach is measured to the
  centre of each group's cells. The free routing tracks around the groups
  were not counted.
- ``check_antennas`` at the chip reads neither the partial areas of the
  abstract nor the layer named on its gate areas (DR-69). The chip must
  keep each input's wire within the antenna table's figure by rule
  (integration notes section 12, rule 11).
- The block alone fails the kit's density rules on Metal1 to Metal5,
  TopMetal1 and TopMetal2, and filled still on Metal1 to Metal5 and
  TopMetal2 (runs r63, r64). The chip's fill and windows decide.
- The timing with fill rests on grounded fill, which bounds setup. Hold is
  taken as the worse of the unfilled and grounded runs (DR-74).
- The models' derates are applied to each arc as a ratio or a shift taken
  at one point, 10 fF of load or an ideal input edge. Elsewhere in a table
  they are approximate where the worst path changes with load or slew.
- ``make handoff-check`` holds two arcs of each model to the sign-off's
  timing. The other arcs are derated in the same way but are not compared.
- The fast model gives early clock-to-output arcs, for hold. A setup check
  at the fast corner must not take its outputs from that model.
