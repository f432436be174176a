r57: release run of release 1.5
===============================

This run is the release run of release 1.5. A clean clone of commit
4dab463, which holds the record of the candidate run r56, with ``build``
linked to an empty folder, ran ``make signoff`` at the Makefile's default
of seven threads. It built release 1.3's layout through its timing ECO and
stream, started that layout's sign-off, ran the saturation-flag ECO
(release 1.4) and started its sign-off, ran the spare stage on release
1.4's layout (release 1.5), started its sign-off once release 1.3's had
ended, ran the project's checks on all three layouts and the metal-only
trial, and waited for every sign-off. The checkout lay beside the project's
other checkout, so that the command's ``lock`` check found the lock folder.
The whole run took 2 hours 32 minutes, from 17:37 to 20:09 by the machine's
clock.

For 11 minutes during this run's routing, the spare stage was also rebuilt
in the development checkout's own build folder, because a self-test there
depended on the stage's script, whose comments had changed. It ran at
seven threads beside the release run and wrote nothing into the release
run's folder. The release run's placer, tree builder and router repeat at
a fixed thread count, and its figures below equal r55's and r56's.

Lines
-----

::

    make signoff, release 1.3's layout:  SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults
    make signoff, release 1.4's layout:  SIGNOFF PASS flinders_cov_status: 32 passed; not applicable: levels, faults
    make signoff, release 1.5's layout:  SIGNOFF PASS flinders_cov_spares: 32 passed; not applicable: levels, faults
    signoff run --release (spares):      SIGNOFF PASS flinders_cov_spares: 32 passed; not applicable: levels, faults

``record`` passed for all three configurations (19 of 19 items each), so
every figure lies within its tolerance of r56 (the spares), r54 (release
1.4) and r50 (release 1.3) in ``runs/signoff.csv``. The timing run on the
routed database failed ``electrical`` as it does while the timing ECO has
work left, and only its parasitics are used. The stages' own lines::

    taps: as committed
    ECO stage: 16 minutes
    SPARES: 7 anchored groups and 71 on the lattice
    SPARES: 28 groups added for cover, farthest cell 189.1 um from a group's centre
    SPARES: 106 groups, 1272 spare cells, 424 tie cells
    max displacement           23.8 u
    [INFO DRT-0199]   Number of violations = 0.
    Spares stage: 12 minutes

The spare stage's ``frozen`` check against release 1.4's final database::

    PASS  frozen       8 of 8 items passed, 302 s
            note: clock_tree: frozen.except allows 106 changes
            note: logic: frozen.except allows 106 changes
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  goals        10 of 10 items passed, 0 s

The project's checks, on release 1.3's, 1.4's and 1.5's layouts in turn::

    PASS all 12390 functional scan flops lie on the chains
    PASS all 12400 functional scan flops lie on the chains
    PASS all 12400 functional scan flops lie on the chains
    PASS 106 spare flops, 106 tied off and on no chain, 0 in use
    10 passed, 0 failed    (scan shift, each layout)
    8 passed, 0 failed     (four-state, each layout)

    spare_reach: 106 complete groups of 106, 67535 other standard cells
    spare_reach: group spread (farthest cell from its group's centre) 17.4 to 80.8 um, widest g95
    spare_reach: distance to the nearest complete group, mean 93.0 um, 99th percentile 177.6 um, largest 191.4 um at (821.5, 1287.1) to g59
    PASS every standard cell lies within 200 um of a complete group
    FAIL 108 standard cells lie farther than 200 um from a complete group
    spare_reach failed the layout without group g40

    METAL: 8 nets routed again
    Metal change: 6 minutes
    PASS  frozen       5 of 5 items passed, 73 s
            pass base_layers: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The table-reset check passed on the frozen and the patched RTL.

Figures
-------

The figures of the spares' layout against release 1.4's, both from this
run, are listed below. Release 1.3's are r51's: setup +0.575 ns, hold
+0.058 ns, 115.0 mW, 1,444,946 um2.

.. table:: Release 1.4 and 1.5 in run r57

   =========================  =============  =============
   Figure                     Release 1.4    Release 1.5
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
   Stage time                 16 minutes     12 minutes
   Wire length                4,447,716 um   4,468,637 um
   Vias                       536,359        543,140
   DRC, LVS, antennas         pass           pass
   =========================  =============  =============

The worst path of each mode and corner is given in ``runs/r57_paths.rst``.
The least setup margin is still the saturation-flag ECO's path into bank
2's event register. The layout picture ``layout.png`` is this run's stream
of the spares' layout, with each group boxed over its cells.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make handoff-compare`` in
the same checkout built the eleven views from the spares' layout and passed
every item::

    PASS views: all 11 views present and not empty
    PASS netlist_instances: 200689 instances, as in the layout
    PASS spare_list: 1696 spare cells in 106 groups, as placed
    38 passed, 0 failed
    PASS flinders_cov_func.sdc: reads back without warning or error
    PASS flinders_cov_shift.sdc: reads back without warning or error
    PASS flinders_cov.lef equals release 1.3's
    PASS flinders_cov_pins.csv equals release 1.3's

Not run
-------

The kit's extra DRC rules, the density check and the stricter antenna deck
were not run. The metal-only trial's layout was checked by ``frozen`` only.
