r66: release run of release 1.7
===============================

This run is the release run of release 1.7. A clean clone of commit
542e487, which holds the record of the candidate run r62, with ``build``
linked to an empty folder, ran ``make signoff`` at the Makefile's default
of seven threads. It built release 1.3's layout through its timing ECO and
stream, ran the saturation-flag ECO (release 1.4), the spare stage (release
1.5) and the input-held change (release 1.6), each with its sign-off
started as soon as its layout was built, wrote release 1.6's final database
to DEF and started release 1.7's sign-off beside release 1.6's on the same
layout. It then ran the project's checks on all four layouts and the
metal-only trial, and waited for every sign-off. The checkout lay beside
the project's other checkout, so that the command's ``lock`` check found
the lock folder. The whole run took 3 hours 6 minutes, from 03:04 to 06:10
by the machine's clock, against 2 hours 42 minutes for r61. The extra rules
of release 1.7's sign-off set the end: its DRC took 49 minutes, beside the
other sign-offs. No make target ran in any other checkout until it had
ended, and OpenROAD's ``STA-0161`` error did not appear in its log.

Lines
-----

::

    make signoff, release 1.3's layout:  SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults
    make signoff, release 1.4's layout:  SIGNOFF PASS flinders_cov_status: 32 passed; not applicable: levels, faults
    make signoff, release 1.5's layout:  SIGNOFF PASS flinders_cov_spares: 32 passed; not applicable: levels, faults
    make signoff, release 1.6's layout:  SIGNOFF PASS flinders_cov_input_held: 32 passed; not applicable: levels, faults
    make signoff, release 1.7:           SIGNOFF PASS flinders_cov_handoff: 32 passed; not applicable: levels, faults
    signoff run --release (release 1.7): SIGNOFF PASS flinders_cov_handoff: 32 passed; not applicable: levels, faults

``record`` passed for all five configurations (19 of 19 items each), so
every figure lies within its tolerance of r62 (release 1.7), r60 (release
1.6), r56 (release 1.5), r54 (release 1.4) and r50 (release 1.3) in
``runs/signoff.csv``. The timing run on the routed database failed
``electrical`` as it does while the timing ECO has work left, and only its
parasitics are used. The sign-offs ended at 04:36, 05:04, 05:21, 05:39 and
06:10. Release 1.7's checks::

    PASS  frozen       22 of 22 items passed, 609 s
    PASS  drc          3 of 3 items passed, 2955 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The stages and the project's checks gave r61's lines::

    taps: as committed
    ECO stage: 18 minutes
    Spares stage: 12 minutes
    Input-held change: 9 minutes
    PASS all 12403 functional scan flops lie on the chains
    PASS 106 spare flops, 3 in use and on the chains, 103 tied off and on no chain
    PASS status bit 45: 0 after both resets
    four_state failed the flag without its reset
    TABLE RESET PASS
    spare_reach: distance to the nearest complete group, mean 93.0 um, 99th percentile 177.6 um, largest 191.4 um at (821.5, 1287.1) to g59
    layer Via3      changed by 16 nets
    layer Via4      unchanged
    mask_layers failed tests/cases/mask_layers_bad on its unknown via

The figures of release 1.7 equal release 1.6's in r61 and the candidate
r62: setup +0.478 ns at slow, hold +0.058 ns at fast, power 115.11 mW,
cell area 1,470,802 um2, no cell added, removed, moved or resized and no
net routed again. The layout picture ``layout.png`` is r61's stream, which
this run rebuilt without a change.

Hand-off
--------

``make handoff``, ``make handoff-check``, ``make handoff-compare`` and
``make chip-trial`` in the same checkout built the twelve views from
release 1.6's layout and passed::

    PASS antenna_table: 278 rows, one for each signal pin, with the LEF's areas
    PASS lef_antenna: all 278 signal pins carry the antenna values of their direction
    PASS lef_antenna_gate: gate areas equal the netlist's loads
    PASS lef_antenna_diffusion: diffusion areas equal the netlist's drivers and diodes
    PASS spare_nets: the nets of 16 spare cells in use and 424 tie cells, as in the layout
    44 passed, 0 failed
    PASS flinders_cov_func.sdc: reads back without warning or error
    PASS flinders_cov_shift.sdc: reads back without warning or error
    PASS flinders_cov.lef equals release 1.3's but for its antenna statements
    PASS flinders_cov_pins.csv equals release 1.3's
    PASS routing_pins: 278 of 278 signal pins joined to their ports
    PASS routing_violations: 0 violations from the detailed router
    PASS antenna_top: 0 nets flagged on the routed top, largest ratio 55.60
    PASS antenna_input_1.1x: snap_ctx[0], gate 0.1092 um2, 120.12 um of Metal2 (24.024 um2), ratio 220.00, flagged
    PASS antenna_input_diode: snap_ctx[0] with sg13g2_antennanp, 120.12 um of Metal2 (24.024 um2), ratio 220.00, not flagged
    PASS antenna_input_stripped: snap_ctx[0] without its statements, 120.12 um of Metal2 (24.024 um2), ratio 0.00, not flagged
    PASS antenna_output_stripped: scan_out[0] without its diffusion area, into sg13g2_buf_1, 361.40 um of Metal3 (72.280 um2), ratio 400.44, flagged
    PASS supply_VDD: 10 TopMetal2 straps (10 planned, 0 off their line), 320 crossings with the block's 32 straps, 320 of them with a via, 320 VDD vias (1600 TopVia2 cuts) on VDD straps, 0 on VSS straps

The views took 6 minutes. The abstract and the antenna table equal those
of the candidate build, from which runs r65 and the documents' antenna
figures were taken, and all 11 chip-trial items gave r65's lines.

``make handoff-check-selftest`` passed all 19 of its damaged views, the two
antenna cases among them. ``signoff run signoff/flinders_cov_handoff.toml
--release`` ran the main rules alone, as a release of this size does, in
14 minutes.

After this run, ``.ci/run`` in a clean clone of commit 820e447 (the release
commit with the fill trial's scripts and the run records r62 to r65) with
an empty ``HOME`` passed in 14 minutes 23 seconds, with the priority proof
and its self-test, release 1.7's configuration's ``lock`` and ``design``
and the hand-off check's antenna cases.

Not run: the stricter antenna deck, and the density rules, which runs r63
and r64 measured on the block alone.
