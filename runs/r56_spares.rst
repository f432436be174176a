r56: spare groups on release 1.4's layout
=========================================

The spare groups of release 1.5 (specification section 5.1) are placed by a
scripted stage, ``make spares`` (``eco/spares/spares.tcl``), on release
1.4's final database. Run r56 started from the databases of run r55, copied
into a new build folder, so release 1.3's and 1.4's layouts are r55's and
were not rebuilt here. Four attempts of the stage came before the
candidate. Each is listed below with the cause found and the fix that
followed.

Attempt 1: supplies skipped and reach missed
--------------------------------------------

78 groups of two flip-flops each (7 anchored, 71 on the lattice) were made
at their places and legalized from one point. The cells were marked
do-not-touch before the supply connection, which then skipped them::

    [WARNING ODB-0383] spare_g22_inv0 is marked do not touch and will be skipped in global connections.

The legalizer spread a group over up to 88 um (``max displacement
105.5 u``), so the groups' centres moved, and ``spare_reach.py`` on that
database gave::

    spare_reach: group spread (farthest cell from its group's centre) 12.0 to 87.8 um, widest g45
    FAIL 136 standard cells lie farther than 200 um from a complete group

Routing also inserted one antenna diode (``GRT-0015 Inserted 1 diodes``),
and OpenROAD ended with ``[ERROR STA-0161] Usage: help [pattern]`` after the
stage's last line. The error did not come back in the later attempts, and
its cause was not found. Fix: the cells are marked after the last supply
connection, and each group's cells are packed into the free row sites
nearest its place, read from the fill cells before they are removed.

Attempt 2: shifted places over the area goal
--------------------------------------------

After the review, each place was first moved to the nearest window of
40 x 30 um that was half free, and each group held two ``sg13g2_buf_2`` tap
buffers more (321.1 um2). Covering the places again at 185 um took 24 more
groups, 102 in all, or about 32,800 um2, which would have taken the cell
area to about 1,479,000 um2 against the goal of 1,474,336. The run was
stopped before routing. Fix: the places stay on the lattice, and the tap
rule of section 5.1 (DR-59) stands in for the tap buffers.

Attempt 3: packed groups, cover judged at the places
----------------------------------------------------

With packing, 80 groups (2 added for cover at their places) routed clean,
but the cover had been judged at the places, not at the packed cells::

    spare_reach: group spread (farthest cell from its group's centre) 21.6 to 79.1 um, widest g45
    spare_reach: distance to the nearest complete group, ... largest 258.7 um at (271.0, 1355.1) to g64
    FAIL 360 standard cells lie farther than 200 um from a complete group

Groups near the west edge were packed up to 60 um from their places,
because the free sites there lie on one side. Fix: groups are added for
cover against the packed groups' centres, at 190 um.

Attempt 4: two flip-flops a group over the area goal
----------------------------------------------------

Judged against the packed centres, one added group found no free site
within 60 um (``ECO ERROR: no free site for spare_g82_flop0 within 60 um of
1558.8 557.55``), so the search now widens to 100, 150 and 200 um. The cover
then took 24 added groups, 102 in all, and at 303.0 um2 a group that is
30,906 um2, over the area goal again. The run was stopped before routing.
Fix: one flip-flop a group and four tie cells (232.2 um2).

Candidate
---------

With one flip-flop a group the stage placed 106 groups and routed clean.
Its own lines::

    SPARES: 7 anchored groups and 71 on the lattice
    SPARES: 28 groups added for cover, farthest cell 189.1 um from a group's centre
    SPARES: 106 groups, 1272 spare cells, 424 tie cells
    max displacement           23.8 u
    SPARES: 424 new nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Spares stage: 12 minutes

The legalizer, run with every other cell locked, moved a few packed cells
by up to 23.8 um. No antenna diode was needed. ``make spare-reach`` on the
result, and its self-test with group g40 taken out of the cell list::

    spare_reach: 106 complete groups of 106, 67535 other standard cells
    spare_reach: group spread (farthest cell from its group's centre) 17.4 to 80.8 um, widest g95
    spare_reach: distance to the nearest complete group, mean 93.0 um, 99th percentile 177.6 um, largest 191.4 um at (821.5, 1287.1) to g59
    PASS every standard cell lies within 200 um of a complete group

    spare_reach: 105 complete groups of 105, 67535 other standard cells
    ... largest 248.2 um at (2232.0, 652.0) to g01
    FAIL 108 standard cells lie farther than 200 um from a complete group

``signoff run signoff/flinders_cov_spares.toml --record`` gave ``SIGNOFF
PASS`` (31 checks passed; ``levels``, ``faults`` and ``record`` not
applicable, the last because the run wrote the record). ``frozen`` passed
all eight items, with the spares named under ``except``::

    PASS  frozen       8 of 8 items passed, 423 s
            note: clock_tree: frozen.except allows 106 changes
            note: logic: frozen.except allows 106 changes
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS flinders_cov_spares: 31 passed; not applicable: levels, faults, record

The figures against release 1.4's own sign-off of run r55 are given below.

.. table:: Release 1.4 (r55) and the spares' layout (r56)

   =========================  =============  =============
   Figure                     r55            r56
   =========================  =============  =============
   Setup, slow                +0.478 ns      +0.478 ns
   Setup, typical and fast    +1.789, 2.479  +1.789, 2.479
   Setup, shift, slow         +2.400 ns      +2.400 ns
   Hold                       +0.058 ns      +0.058 ns
   Clock slew at typical      94.6 ps        94.6 ps
   Clock latency at slow      2.665 ns       2.666 ns
   Power, workload            115.09 mW      115.11 mW
   Leakage                    0.0218 mW      0.0222 mW
   Cell area                  1,446,184 um2  1,470,802 um2
   Placed cells               67,535         69,231
   Cells added                54             1,696
   Nets rerouted              165            867
   Wire length                4,447,716 um   4,468,637 um
   Vias                       536,359        543,140
   DRC, LVS, antennas         pass           pass
   =========================  =============  =============

The 867 nets rerouted are the 424 tie nets and 443 nets of the design whose
wires the router moved beside them. The scan-shift check on the spares'
netlist passed every chain and counted the spares apart::

    PASS all 12400 functional scan flops lie on the chains
    PASS 106 spare flops, 106 tied off and on no chain, 0 in use

``make scan-spares-selftest`` moves one spare flip-flop's scan enable off its
tie net, and the trace then counts it as functional and off the chains::

    scan flops: 12401, on chains: 12400
    spare flops: 106, tied off: 105, tied off on chains: 0

The four-state check passed on the same netlist (8 passed). ``make handoff``
and ``make handoff-check`` built the eleven views from this layout and
passed all 38 items, ``spare_list`` (1,696 spare cells in 106 groups, as
placed) among them, and ``make handoff-check-selftest`` caught all 15
damaged copies, a spare list with one cell moved by 0.48 um among them.

Metal-only trial
----------------

``make metal-trial`` applied ``eco/spares/trial.txt`` to a scratch copy of
the layout (flow variant ``metal_trial``, never released). Group g92's
flip-flop was joined to the scaler's stage clock leaf, whose buffer lies
11 um from it, and to its chain just ahead of ``total_q[44]`` on that leaf,
and the group's ``sg13g2_buf_4`` took ``total_q[44]``'s load off its full
scan enable net. The procedure's lines::

    METAL: spare_g92_flop0/CLK from spare_g92_tie0_low to clknet_leaf_28_u_readout.u_scaler.stage_clk
    METAL: spare_g92_buf0/A from spare_g92_tie3_low to scan_enable_99
    METAL: u_readout.u_scaler.u_multiply_q.total_q[44]$_DFF_PN0_/SCE from scan_enable_99 to trial_scan_enable
    METAL: 8 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    Metal change: 10 minutes

``signoff run signoff/flinders_cov_metal_trial.toml --only frozen`` held
every cell and the fill in place::

    PASS  frozen       5 of 5 items passed, 88 s
            pass base_layers: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

Only ``frozen`` was run on the trial's layout. Its timing and its scan
shift were not checked, so the trial shows that the procedure changes the
metal alone, not that it closes a fix.

Not run or not checked
----------------------

The sign-offs of release 1.3's and 1.4's configurations were not repeated
in r56, since their layouts are r55's. The free routing tracks around each
group were not counted. The kit's extra DRC rules, the density check and
the stricter antenna deck were not run.
