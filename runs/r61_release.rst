r61: release run of release 1.6
===============================

This run is the release run of release 1.6. A clean clone of commit
1c4b753, which holds the record of the candidate run r60, with ``build``
linked to an empty folder, ran ``make signoff`` at the Makefile's default
of seven threads. It built release 1.3's layout through its timing ECO and
stream, started that layout's sign-off, ran the saturation-flag ECO
(release 1.4) and started its sign-off, ran the spare stage (release 1.5),
started its sign-off once release 1.3's had ended, resynthesized the
patched RTL of the flag and ran the input-held change on the spares' layout
(release 1.6), started its sign-off once release 1.4's had ended, ran the
project's checks on all four layouts and the metal-only trial, and waited
for every sign-off. The checkout lay beside the project's other checkout,
so that the command's ``lock`` check found the lock folder. The whole run
took 2 hours 42 minutes, from 22:41 to 01:24 by the machine's clock. No
make target ran in any other checkout until it had ended, and OpenROAD's
``STA-0161`` error did not appear in its log.

Lines
-----

::

    make signoff, release 1.3's layout:  SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults
    make signoff, release 1.4's layout:  SIGNOFF PASS flinders_cov_status: 32 passed; not applicable: levels, faults
    make signoff, release 1.5's layout:  SIGNOFF PASS flinders_cov_spares: 32 passed; not applicable: levels, faults
    make signoff, release 1.6's layout:  SIGNOFF PASS flinders_cov_input_held: 32 passed; not applicable: levels, faults
    signoff run --release (input held):  SIGNOFF PASS flinders_cov_input_held: 32 passed; not applicable: levels, faults

``record`` passed for all four configurations (19 of 19 items each), so
every figure lies within its tolerance of r60 (release 1.6), r56 (release
1.5), r54 (release 1.4) and r50 (release 1.3) in ``runs/signoff.csv``. The
timing run on the routed database failed ``electrical`` as it does while
the timing ECO has work left, and only its parasitics are used. The stages'
own lines::

    taps: as committed
    ECO stage: 17 minutes
    Spares stage: 12 minutes
    METAL: 44 nets routed again, guides on Metal2 to Metal4
    METAL: guides of 67562 other nets cleared
    [INFO DRT-0199]   Number of violations = 0.
    Input-held change: 9 minutes

The change took 9 minutes here against 6 in r60, because it ran beside the
sign-offs of releases 1.4 and 1.5. Its checks against release 1.5's final
database::

    PASS  frozen       14 of 14 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  crossings    11 of 11 items passed, 134 s
    PASS  goals        16 of 16 items passed, 0 s

The project's checks on release 1.6's layout (those on releases 1.3 to 1.5
passed as in r57)::

    PASS chain 0: length 1681, 1689 bits returned exactly
    PASS chain 7: length 670, 2700 bits returned exactly
    PASS all 12403 functional scan flops lie on the chains
    PASS 106 spare flops, 3 in use and on the chains, 103 tied off and on no chain
    10 passed, 0 failed    (scan shift)
    PASS status bit 45: 0 after both resets
    9 passed, 0 failed     (four-state)
    four_state failed the flag without its reset
    TABLE RESET PASS       (frozen, release 1.4's and release 1.6's RTL)

    spare_reach: 103 complete groups of 106, 67551 other standard cells
    spare_reach: distance to the nearest complete group, mean 95.5 um, 99th percentile 189.9 um, largest 259.1 um at (348.0, 379.9) to g27
    spare_reach: 523 standard cells lie farther than 200 um from a complete group (reported, not checked)

    layer Metal1    changed by 44 nets
    layer Via1      changed by 44 nets
    layer Metal2    changed by 44 nets
    layer Via2      changed by 44 nets
    layer Metal3    changed by 44 nets
    layer Via3      changed by 16 nets
    layer Metal4    changed by 16 nets
    layer Via4      unchanged
    layer Metal5    unchanged
    layer TopVia1   unchanged
    layer TopMetal1 unchanged
    mask_layers failed tests/cases/mask_layers_bad on its unknown via

On release 1.5's layout the spare reach check passed (191.4 um at most) and
failed as it must with group g40 taken out, and the metal-only trial passed
``frozen`` with ``base_layers`` (8 nets rerouted, 6 minutes).

Figures
-------

The figures of release 1.6's layout against release 1.5's, both from this
run, are listed below. They equal r60's.

.. table:: Release 1.5 and 1.6 in run r61

   =========================  =============  =============
   Figure                     Release 1.5    Release 1.6
   =========================  =============  =============
   Setup, slow                +0.478 ns      +0.478 ns
   Setup, typical and fast    +1.789, 2.479  +1.789, 2.479
   Setup, shift, slow         +2.400 ns      +2.400 ns
   Hold                       +0.058 ns      +0.058 ns
   Clock slew at typical      94.6 ps        94.6 ps
   Clock latency at slow      2.666 ns       2.666 ns
   Power, workload            115.11 mW      115.11 mW
   Leakage                    0.0222 mW      0.0222 mW
   Cell area                  1,470,802 um2  1,470,802 um2
   Placed cells               69,231         69,231
   Registers                  12,400         12,403
   Cells added                1,696          0
   Nets rerouted              867            44
   Stage time                 12 minutes     9 minutes
   Wire length                4,468,637 um   4,471,767 um
   Vias                       543,140        543,242
   DRC, LVS, antennas         pass           pass
   =========================  =============  =============

The worst path of each mode and corner is given in ``runs/r61_paths.rst``,
and the change's own paths in ``runs/r60_input_held.rst``. The layout
picture ``layout.png`` is this run's stream of release 1.6, with each spare
group boxed and the three in use in red.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make handoff-compare`` in
the same checkout built the eleven views from release 1.6's layout and
passed::

    PASS spare_list: 1696 spare cells in 106 groups, as placed
    PASS spare_use: 16 spare cells in use, 1256 free with every input on its group's tie nets and no load, 424 tie cells
    PASS spare_nets: the nets of 16 spare cells in use and 424 tie cells, as in the layout
    PASS flinders_cov_func.sdc: reads back without warning or error
    PASS flinders_cov_shift.sdc: reads back without warning or error
    40 passed, 0 failed
    PASS flinders_cov.lef equals release 1.3's
    PASS flinders_cov_pins.csv equals release 1.3's

After this run, ``.ci/run`` in a clean clone of commit 1c4b753 with an
empty ``HOME`` passed in 14 minutes 14 seconds, with the new patches'
model tests (116 passed) and the input-held configuration's ``lock`` and
``design``.

Not run: the kit's extra DRC rules, the density check and the stricter
antenna deck.
