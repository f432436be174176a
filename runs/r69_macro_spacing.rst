r69: macro spacing, release run of release 1.9
===============================================

The kit's SRAM layouts draw NWell, Metal1, Metal2 and Metal4 up to their
outline, and the frozen floorplan abuts the backs of neighbouring bank
sandwiches and the two tables. Every layout from release 1.3 to 1.8 so
broke NW.b and M2.b along the two abutments of the bank column and M1.b
between the tables. The sign-off command takes the kit's SRAMs as black
boxes and passed them (run r66).

This run began in the development checkout with an empty build folder.
``make eco`` rebuilt the routed database from the sources of commit
bfff889, which the later commits leave as they are, from 11:38 by the
machine's clock. The ECO stage was then started four times, as below.
The first, with the shortfall split evenly, and the third, in the repair's
own session, were stopped before the spacing had routed. The second
finished and failed sign-off. The fourth, at commit ccbac7b, is the
release's. ``make signoff`` followed at 14:50 on that commit, with nothing
uncommitted among its inputs.

Cause
-----

``scripts/macro_edge_drc.py`` cuts strips along every macro edge out of a
layout stream and runs the kit's main and extra decks on each. On the
routed database's stream it found the rules and places of the report::

    FAIL rule/M1.b: 101 markers, first (794.500, 11.625) at the RM_IHPSG13_1P_256x32_c2_bm_bist south edge; ...
    FAIL rule/M2.b: 2068 markers, first (1705.160, 405.250) at the RM_IHPSG13_2P_256x32_c2_bm_bist north edge; (1705.160, 799.190) ...
    FAIL rule/NW.b: 8 markers, first (1704.850, 405.275) at the RM_IHPSG13_2P_256x32_c2_bm_bist north edge; (1704.850, 799.215) ...
    note: markers that the kit's macro layouts give alone, not counted: metal1_pin_Offgrid 24
    FAIL macro-edges: 2177 markers in 32 windows along 8 macros of build/flow/results/ihp-sg13g2/flinders_cov/base/6_final.gds

On the kit's macros alone, a bank pair and a table pair 2 um apart pass
and abutted fail on the same three rules (``make macro-edges-selftest``).
No other rule fails along any macro edge.

Fix
---

``flow/macro_spacing.tcl`` moves the macros of each pair apart to 2 um,
above NW.b1 (1.8 um), the kit's widest rule between their edge shapes.
The first rows lie about 2 um from a macro's edge. With the shortfall
split 1 um to each macro, bank 1's imaginary part came 0.85 um from the
Metal1 rail above it, and the router kept 25 or 26 violations from its 7th
to its 11th pass (at the 11th, 14 Metal2 shorts, 7 Metal2 and 4 Metal3
spacing), in a trial on the routed database that was stopped there. The shortfall is now shared by
the room beyond each macro's far edge:

::

    Macro spacing: u_accumulation.gen_lane2.u_bank2/u_mem_re.u_ram and u_accumulation.u_bank1/u_mem_im.u_ram 2.000 um short, room 3.490 and 1.850 um
    Macro spacing: u_accumulation.u_bank1/u_mem_re.u_ram and u_accumulation.u_bank0/u_mem_im.u_ram 2.000 um short, room 4.310 and 4.810 um
    Macro spacing: u_accumulation.u_issue.u_sched.u_ram and u_readout.u_weight.u_ram 2.000 um short, room 0.000 and 2.240 um
    Macro spacing: u_accumulation.gen_lane2.u_bank2/u_mem_re.u_ram moved by 0.000 -1.820 um
    Macro spacing: u_accumulation.u_bank1/u_mem_im.u_ram moved by 0.000 0.180 um
    Macro spacing: u_accumulation.u_bank1/u_mem_re.u_ram moved by 0.000 -0.750 um
    Macro spacing: u_accumulation.u_bank0/u_mem_im.u_ram moved by 0.000 1.250 um
    Macro spacing: u_readout.u_weight.u_ram moved by 2.000 0.000 um

The first ECO ran the step at the end of the repair's own session. Its
sign-off failed ``routing`` with 8 Metal5 shorts and 7 Metal5 spacing
violations between ``VDD`` and signal wires over bank 0's imaginary
macro, which the router's last pass had not reported::

    FAIL  routing      4 of 7 items passed, 981 s
            fail rules/Short/Metal5: 8 in .../routing/violations.txt: VDD and u_accumulation.u_bank0/net22133 at 1713.205 936.180 um, ...
            fail shorts: 1 shorts: VDD to u_accumulation.u_bank0/net22133 on Metal5 at 1763.717 936.180 um

Two faults lay behind it. The step took each supply via's kind from its
bottom layer's name after lower-casing it, with ``Metal`` mapped to
``via``, so no via was found as one to the pins: the stripes moved and the
pin vias stayed behind, and the grid check, with nothing to check, passed.
The check now stops when a moved macro has no via to check, and with the
pin vias left behind it stops on 2,200 vias. And the router keeps its copy
of the supply wiring between ``detailed_route`` calls of one session, so
it routed past the moved shapes. The step now runs in a session of its
own (``flow/eco_spacing.tcl``) on the repaired database. A trial of that
session on the routed database passed the command's ``routing`` group (6
of 6 items, 198 s) before the release's ECO was run.

The repair gave the same figures in all three ECO runs. The release's
spacing stage then checked 560 grid vias on the pins of each bank macro and 400 on the
weight-count table, cleared 755 nets in the macros' new ground and routed
108 more on their pins, 863 in all, with no violation left after the 6th
pass::

    ECO after slow setup WNS 0.749 TNS 0.000 hold WNS 0.199 TNS 0.000
    ECO after fast setup WNS 2.489 TNS 0.000 hold WNS 0.057 TNS 0.000
    ECO spaced slow setup WNS 0.749 TNS 0.000 hold WNS 0.199 TNS 0.000
    ECO spaced fast setup WNS 2.489 TNS 0.000 hold WNS 0.057 TNS 0.000

Sign-off
--------

``make signoff`` then ran the three later stages on the spaced layout and
the command on each layout as it was built. Its last line came at
16:57 by the machine's clock, after 7,612 s::

    make signoff, release 1.3's layout:  SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults
    make signoff, release 1.4's layout:  SIGNOFF PASS flinders_cov_status: 32 passed; not applicable: levels, faults
    make signoff, release 1.5's layout:  SIGNOFF PASS flinders_cov_spares: 32 passed; not applicable: levels, faults
    make signoff, release 1.6's layout:  SIGNOFF PASS flinders_cov_input_held: 32 passed; not applicable: levels, faults
    make signoff, release 1.7:           SIGNOFF PASS flinders_cov_handoff: 32 passed; not applicable: levels, faults

Each configuration's ``drc`` printed the note below, since the ``tool:``
row stands for a fault of the command that the spacing does not mend::

    note: nothing fails under the pending row flinders_cov*:drc in signoff 1.6d: remove the row if its fault is mended

``record`` passed on every configuration against ``runs/signoff.csv``,
which stays as committed. The kit's decks along the macro edges::

    PASS macro-edges: 0 markers in 32 windows along 8 macros of build/flow/results/ihp-sg13g2/flinders_cov/eco/6_final.gds
    PASS macro-edges: 0 markers in 32 windows along 8 macros of build/flow/results/ihp-sg13g2/flinders_cov/status/6_final.gds
    PASS macro-edges: 0 markers in 32 windows along 8 macros of build/flow/results/ihp-sg13g2/flinders_cov/spares/6_final.gds
    PASS macro-edges: 0 markers in 32 windows along 8 macros of build/flow/results/ihp-sg13g2/flinders_cov/input_held/6_final.gds
    PASS macro-edges: 0 markers in 16 windows along 4 macros of build/macro_edges/selftest/spaced.gds
    macro_edge_drc failed abutted macros on NW.b, M1.b and M2.b and passed them 2 um apart

Each run noted the 24 ``metal1_pin_Offgrid`` markers that the two table
macros give alone. The eco, spares and input-held strips ran beside the
sign-off runs, outside ``make signoff``, which then found them up to date.

The project's checks gave r66's lines but for the stage times (23, 14 and
7 minutes for the saturation-flag ECO, the spares and the input-held change,
against 18, 12 and 9) and one more: the input-held change altered Via3 on
14 nets here against 16 in r66, since the nets around it were routed
differently. The saturation-flag ECO's antenna repair inserted
15 diodes, and its layout holds 67,534 placed cells against r55's 67,535.
The spacing stage itself leaves every cell where it was: the repaired and
the spaced databases hold the same 67,473 instances and 133,383 fill cells.

The views (``make handoff``, 637 s) passed ``make handoff-check`` (48 of 48,
319 s), ``make handoff-compare``, ``make handoff-check-selftest`` (20 of 20)
and ``make chip-trial`` (11 of 11), with the models' arcs as in r68::

    PASS liberty_signoff_slow: model/sign-off within 5 ps: mat_valid cell_rise 3.244/3.244, mat_valid cell_fall 3.201/3.201, snap_data[0] rise_constraint -1.150/-1.150, snap_data[0] fall_constraint -1.138/-1.138
    PASS liberty_signoff_fast: model/sign-off within 5 ps: mat_valid cell_rise 1.242/1.241, mat_valid cell_fall 1.225/1.224, snap_data[0] rise_constraint 0.693/0.693, snap_data[0] fall_constraint 0.705/0.705

A CI trial of commit ccbac7b (``.ci/run`` in a clean clone with an empty
``HOME``) passed in 973 s.

Before and after
----------------

The figures are the command's, on release 1.6's layout (release 1.7's
configuration), and the kit's decks along the macro edges.

===============================  ====================  ====================
Figure                           r66                   r69
===============================  ====================  ====================
Markers along the macro edges    2,177 (not run;       0
                                 r69's routed
                                 database)
Setup, func, slow                +0.4779 ns            +0.4774 ns
Hold, func and shift, fast       +0.0583 ns            +0.0584 ns
Power at typical                 115.1 mW              115.1 mW
Wire length                      4,471,770 um          4,471,192 um
Placed cells                     69,231                69,230
Cell area                        1,470,802 um2         1,470,796 um2
===============================  ====================  ====================

Not run or not checked
----------------------

The density and fill trials (runs r63 and r64) and the stricter antenna
deck were not run on the new layout. ``make macro-edges`` judges markers
within 7 um of a macro edge only, leaves out the 24 ``metal1_pin_Offgrid``
markers that the kit's two table macros give alone, and sees no short
between nets, which LVS judges. The databases of the earlier ECO runs
were not kept. The cause of the one diode fewer was read from the
stage's log and not traced to a net.
