r44: one-hot hole ends and the ECO's setup margin
=================================================

This run is ``make signoff`` at seven threads in a checkout with an empty
build folder at commit 274f98e, which registers the scaler's hole ends as
one-hot selects of the matrix store's 48 words (review findings DR-30 to
DR-33). In r43 the 6-to-48 decode after the lookup register missed by
0.646 ns after the ECO. The ECO stage was then made twice more in the same
build folder, at commits e6d713f and 9fbf338, which change only
``flow/eco.tcl``.

The decode left the scaler's path. The sign-off command's timing of the
routed database, which the ECO reads, gave -0.290 ns on the streamer's
group register and the scaler's store select, and three SRAM read pins of
bank 0 over their 64 fF limit. The flow's own final report on its
extraction read -0.19 ns.

The first ECO (commit e6d713f) repaired setup with no margin and routed
again only the nets of cells that it added, resized or moved. It predicted
a clean result, and sign-off read::

    fail setup/func/slow_1p08V_125C: -0.14146 ns (at least 0),
    u_readout.u_scaler.store_select_lo[31]$_DFF_PN0_/Q to
    u_readout.u_scaler.select_store[7]$_DFF_PN0_/D; 1 of 25623 endpoints miss

The ECO's timing, on the parasitics of the routed database before its
edits, does not see the longer wires that the router gives the resized and
buffered nets. Run e03 showed the same loss of about 0.13 ns when only the
changed nets are routed again. The second ECO (commit 9fbf338) repairs
setup with a margin of 0.3 ns, so that the predicted slack covers that
loss, and again routes only the changed nets. Its own extraction read
+0.361 ns, and sign-off +0.109 ns::

    SIGNOFF FAIL flinders_cov (not signed off): 30 passed; failed: record
    fail setup_slack_ns: 0.10921, recorded as -0.34682 (within 0.145)

``record`` failed only because the figures differ from those of r41 in
``runs/signoff.csv``. ``signoff run --record`` in the same checkout then
gave::

    SIGNOFF PASS flinders_cov: 30 passed; not applicable: frozen, levels, faults, record

The project's checks passed: scan shift through 8 chains of 12,550
flip-flops, four-state and table reset.

==================================  ===============  ===============  ===============
Figure at sign-off                  before the ECO   ECO, margin 0    ECO, margin 0.3
==================================  ===============  ===============  ===============
Setup, func, slow                   -0.290 ns        -0.141 ns        +0.109 ns
Failing endpoints                   several          1                0
Worst path                          streamer group,  store select     store select,
                                    store select                      met
SRAM read pins over 64 fF           3                0                0
Hold, worst corner                  not read         not read         +0.048 ns (fast)
Setup, typical and fast             not read         not read         +1.696, +2.446 ns
Setup, shift, slow                  not read         not read         +1.104 ns
Clock slew                          not read         not read         87.4 ps
Port register clock spread          not read         not read         0.593 ns
Placed cells                        not read         not read         72,491
Power, workload                     not read         not read         162.3 mW
IR drop                             not read         not read         0.16%
DRC, LVS, antennas, electrical      not read         not read         pass
==================================  ===============  ===============  ===============

Two things were decided here: the ECO repairs setup with a margin of
0.3 ns, and it routes again only the nets of added, resized or moved cells.
This is not one uninterrupted ``make signoff`` of one commit. The
release run of release 1.1 repeats it from a clean checkout in one go.
The worst paths are in ``r44_paths.rst``.
