r67: hand-off views against the sign-off's timing of each corner
=================================================================

This run rebuilt release 1.6's layout in a checkout of commit 567904e with
an empty build folder (the Makefile's stages from ``make eco`` to ``make
input-held``, seven threads, 17:04 to 20:02 by the machine's clock) and
compared the hand-off views with the sign-off command's own timing of the
same layout. The reference is ``signoff run
signoff/flinders_cov_handoff.toml --only parasitics`` (157 s), whose flat
copy of the layout and parasitics of each corner a session of
``scripts/handoff_arcs.tcl`` reads with the functional constraints, their
derates, propagated clocks and on-chip variation, as the command times
them, and with the models' ideal input edges.

The command's timing group on the rebuilt layout (``--only timing``) gave
the margins of r66 to the picosecond: setup +0.478 ns and hold +0.058 ns,
and every mode, check and corner of the release notes' margin table.

Cause
-----

The views of release 1.7 were built by ``scripts/handoff_spef.tcl`` with
the kit's nominal rules at both corners. The command scales every
capacitance by 1.12 at slow and 0.88 at fast, as its own note says::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Views built by release 1.7's scripts (a worktree of 567904e, ``make
handoff`` on this layout) failed the new check on every arc. Then the
parasitic views were scaled with ``adjust_rc``, which moved every ground
and coupling capacitance by the factor and no resistance. The totals over
67,638 nets equal the command's to 1e-8::

    view slow   848.699119 pF     sign-off slow   757.767068 pF x C_UNIT 1.12 = 848.699117 pF
    view fast   666.835010 pF     sign-off fast   757.767068 pF x C_UNIT 0.88 = 666.835020 pF

With those parasitics the models still missed by 66 to 166 ps. The model
session itself times ``mat_valid`` at 3.244 ns at slow, as sign-off does,
but ``write_timing_model`` wrote 3.089 ns, exactly 1/1.05 of it: the tool
leaves out the derates, with the session in single or on-chip-variation
mode alike. The fast model's clock-to-output was the plain late arrival,
while sign-off's hold at fast takes the early one. A trial on the flow's
``gcd`` design showed that the setup and hold tables equal the period less
the worst slack from the port, and minus the hold slack, with the input
delay at 0 and no uncertainty, which the derating step uses.

``scripts/handoff_liberty.tcl`` now times every arc again with and without
the derates (about 110 s a corner) and scales or shifts the tables, as the
integration notes section 10.2 gives.

Figures
-------

Model against sign-off, in ps, at the constraints' load of 10 fF and ideal
input edges. The output is ``mat_valid`` and the input ``snap_data[0]``.
The clock-to-output arcs are late at slow and early at fast, the
constraints setup at slow and hold at fast.

===============================  ============  ============  ============  ============
Views                            Slow, clock   Slow, setup   Fast, clock   Fast, hold
                                 to output     of input      to output     of input
===============================  ============  ============  ============  ============
release 1.7's scripts            -232.7        -113.3        +99.5         -46.7
derates, capacitance not scaled  -82.2         +48.7         +32.5         +26.0
capacitance scaled, no derates   -154.7        -166.4        +66.4         -70.8
both (commit 8d31e72)            -0.3          0.0           +1.1          0.0
===============================  ============  ============  ============  ============

The figures are those of the rise arcs; the fall arcs differ by at most
2.4 ps. The capacitance alone moves these arcs by 26 to 82 ps and the
derates by 66 to 166 ps, so the check's tolerance of 5 ps lies between the
agreement of 1.1 ps and the smallest error that it must catch.
``make handoff-check`` then passed 48 of 48 items, ``make
handoff-check-selftest`` 20 of 20 with the new case, and ``make
handoff-compare`` found the abstract and pin order as before. With the new
scripts, the setup arc of ``snap_valid`` in the slow model is 0.717 ns
(rise, -0.0886 against -0.8057 ns) and 0.757 ns (fall) longer than on
release 1.5's layout, and 0.27 ns in the fast model.

Not checked
-----------

Only the two arcs of each model above are compared with the sign-off's
timing. The other arcs are derated by the same step but not compared, and
each table is derated at one point (10 fF, or an ideal edge).
