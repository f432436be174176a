r45: release run of release 1.1
===============================

This run is the release run of release 1.1. A clean clone of commit
d52217f, with ``build`` linked to an empty folder, ran ``make signoff`` at
the Makefile's default of seven threads, from synthesis through the ECO and
its layout stream to the sign-off command and the project's checks, in one
go (2 h 03 min). In the same checkout, ``signoff run
signoff/flinders_cov.toml --release`` ran next, then ``make handoff
handoff-check``, ``make clock-report``, ``make cell-table``, ``make
layout-picture`` and ``make paths RUN=r45``.

An earlier start of the same run was stopped by hand during detailed
routing, and the run was started again from an empty build folder. Nothing
of the stopped start was kept.

The command's lines::

    make signoff:             SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults
    signoff run --release:    SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults

``record`` passed in both, so every figure lies within its tolerance of
run r44 in ``runs/signoff.csv``, which was not renewed. The layout equals
that of r44 in every figure read (``layout.png`` is unchanged byte for
byte). The project's checks passed::

    scan flops: 12550, on chains: 12550
    PASS chain 0: length 1698, 1708 bits returned exactly
    PASS chain 7: length 667, 2739 bits returned exactly
    PASS all 12550 scan flops lie on the chains

and the four-state and table-reset checks.

``make handoff`` built the ten views, and ``make handoff-check`` passed all
36 of its items, among them 278 signal pins alike in the LEF, the pin order
and the layout, 196,657 instances alike in the netlist and the layout, and
fast clock-to-output at 0.45 to 0.47 of slow in the Liberty models.

Correlation
-----------

Setup at the slow corner, func mode, through the stages of the run.

=====================================  ===========  =========================================
Stage                                  WNS (ns)     Source
=====================================  ===========  =========================================
Flow, global route, after repair       -0.171       ``5_1_grt.log``, lane 1's product register
Flow, after routing, own extraction    -0.19        ``6_report.log``
Sign-off, routed database              -0.290       command's timing run for the ECO
ECO, predicted on that extraction      +0.361       ``eco.log``
Sign-off, ECO's layout                 +0.109       whole run
=====================================  ===========  =========================================

Clock tree
----------

Clock arrival at the sinks on placement parasitics after the tree stage
(``make clock-report``), as least, mean and greatest, in ns::

    clock     corner group             sinks      min     mean      max     skew  to regs
    core_clk  fast   reg all           11883    1.266    1.409    1.542    0.276   +0.000
    core_clk  fast   reg bank loop       384    1.351    1.400    1.486    0.135   -0.009
    core_clk  fast   reg port            412    1.283    1.365    1.457    0.174   -0.043
    core_clk  fast   SRAM all             14    0.939    0.984    1.020    0.082   -0.425
    core_clk  slow   reg all           11883    2.744    3.055    3.372    0.628   +0.000
    core_clk  slow   reg bank loop       384    2.896    2.978    3.104    0.208   -0.077
    core_clk  slow   reg port            412    2.834    2.990    3.190    0.356   -0.065
    core_clk  slow   SRAM all             14    2.005    2.071    2.178    0.173   -0.984
    ring_clk  fast   reg all             667    0.730    0.819    0.895    0.165   +0.000
    ring_clk  slow   reg all             667    1.592    1.772    1.872    0.280   +0.000

At sign-off, on the command's extraction of the ECO's layout, the
registers' mean arrival is 2.765 ns at slow, 1.762 ns at typical and
1.210 ns at fast, the port registers spread 0.593 ns, and the clock slew
at typical is 87.4 ps. No delay cell drives an SRAM input. The tree holds
4,625 ``sg13g2_buf_16`` cells.

Cells
-----

``cells.rst`` is this run's table. The ECO's database holds 72,409 cells
(1,572,494 um2), 12,550 of them scan flip-flops, with 16,216 buffers and
2,463 delay cells.

Figures
-------

=================================  ===========================
Figure at sign-off                 r45
=================================  ===========================
Setup, func, slow / typ / fast     +0.109 / +1.696 / +2.446 ns
Hold, func, slow / typ / fast      +0.105 / +0.092 / +0.048 ns
Setup, shift, slow                 +1.104 ns
Hold, shift, fast                  +0.048 ns
Placed cells, utilization          72,491, 63.7%
Power, workload                    162.3 mW
IR drop                            0.16% (1.89 mV)
DRC, LVS, antennas, electrical     pass
Coverage, lines and branches       99.81%, 99.35%
Mutants, all and control           100.0%, 90.0%
=================================  ===========================

The worst path of each mode and corner is in ``r45_paths.rst``. Not run:
the kit's extra DRC rules, the density check and the stricter antenna deck.
