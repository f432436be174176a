r51: release run of release 1.3
===============================

This run is the release run of release 1.3. A clean clone of commit
1460252, which holds the record of the candidate run r50, with ``build``
linked to an empty folder, ran ``make signoff`` at the Makefile's default
of seven threads, from synthesis through the ECO and its layout stream to
the sign-off command and the project's checks, in one go (2 h 0 min). The
checkout lay beside the project's other checkout, so that the command's
``lock`` check found the lock folder. In the same checkout, ``signoff run
signoff/flinders_cov.toml --release`` ran next, beside ``make handoff
handoff-check``, then ``make clock-report``, ``make cell-table``, ``make
layout-picture``, ``make picture`` and ``make paths RUN=r51``.

The command's lines::

    make signoff:             SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults
    signoff run --release:    SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults

``record`` passed (19 of 19 items), so every figure lies within its
tolerance of r50 in ``runs/signoff.csv``. The routed database equals that
of r49 in every figure of the command's timing run on it (setup +0.377 ns,
hold +0.031 ns, clock slew 94.6 ps), and the ECO's lines equal those of
r50, line for line. The project's checks passed::

    scan flops: 12390, on chains: 12390
    PASS chain 0: length 1674, 1686 bits returned exactly
    PASS chain 7: length 667, 2693 bits returned exactly
    PASS all 12390 scan flops lie on the chains
    TABLE RESET PASS

and the four-state check, every control output known in all 100 samples.

``make handoff`` built the ten views, and ``make handoff-check`` passed all
36 of its items, among them 278 signal pins alike in the LEF, the pin order
and the layout, 200,856 instances alike in the netlist and the layout, and
fast clock-to-output at 0.44 to 0.45 of slow in the Liberty models.

Stage times at seven threads, from the logs and the results' times:
synthesis 1.5 min, floorplan and placement 9 min, the clock tree with the
shift-mode repair 6 min, global route 7 min, detailed route 35 min, the
flow's final report 5 min, the command's timing run on the routed database
10 min, the ECO's two rounds 26 min, its stream 6 min, the sign-off run
15.5 min and the project's checks 3.5 min.

Correlation
-----------

Setup at the slow corner, func mode, through the stages of the run.

=====================================  ===========  =========================================
Stage                                  WNS (ns)     Source
=====================================  ===========  =========================================
Flow, global route, after repair       +0.17        ``5_1_grt.log``
Flow, after routing, own extraction    +0.38        ``6_finish.rpt``
Sign-off, routed database              +0.377       command's timing run for the ECO
ECO, predicted on its own extraction   +0.749       ``eco.log``, after both rounds
Sign-off, ECO's layout                 +0.575       whole run
=====================================  ===========  =========================================

Hold at the fast corner read +0.007 ns in the ECO on the command's
parasitics of the routed database (the command's own timing run read
+0.031 ns over both modes), +0.004 ns on the ECO's extraction after its
first round and +0.057 ns after its second, and +0.0578 ns at sign-off.

Clock tree
----------

Clock arrival at the sinks on placement parasitics after the tree stage
(``make clock-report``), as least, mean and greatest, in ns::

    clock     corner group             sinks      min     mean      max     skew  to regs
    core_clk  fast   reg all           11723    1.020    1.237    1.399    0.378   +0.000
    core_clk  fast   reg bank loop       384    1.115    1.207    1.266    0.151   -0.030
    core_clk  fast   reg port            412    1.118    1.235    1.322    0.204   -0.002
    core_clk  fast   SRAM all             14    0.825    0.890    0.945    0.120   -0.347
    core_clk  slow   reg all           11723    2.257    2.816    3.192    0.935   +0.000
    core_clk  slow   reg bank loop       384    2.467    2.700    2.842    0.374   -0.116
    core_clk  slow   reg port            412    2.556    2.882    3.011    0.455   +0.066
    core_clk  slow   SRAM all             14    1.735    1.829    1.912    0.176   -0.987
    ring_clk  fast   reg all             667    0.663    0.771    0.840    0.176   +0.000
    ring_clk  slow   reg all             667    1.454    1.685    1.773    0.318   +0.000

The tree of ``clk`` has 19 levels, as in r49. At the tree stage no delay cell drives an SRAM
input pin; 35 delay cells lie in chains to one, and 2,393 in all. At
sign-off the registers' mean arrival is 2.664 ns at slow, 1.670 ns at
typical and 1.112 ns at fast, and the clock slew at typical is 94.6 ps.

Figures
-------

=================================  ===========================
Figure at sign-off                 r51
=================================  ===========================
Setup, func, slow / typ / fast     +0.575 / +1.790 / +2.480 ns
Hold, func, slow / typ / fast      +0.227 / +0.121 / +0.058 ns
Setup, shift, slow                 +2.401 ns
Hold, shift, fast                  +0.058 ns
Removal of ``rst_n``, shift, fast  +0.216 ns
Clock slew at typical              94.6 ps
Registers' mean clock arrival      2.664 / 1.670 / 1.112 ns
at slow / typ / fast
Port registers from the mean,      0.343 ns (func), 0.572 ns (shift)
slow
Placed cells, utilization          67,465, 60.2%
Cell area                          1,444,946 um2
Power, workload at typical         115.0 mW: clock 18.0, sequential
                                   33.2, combinational 15.1, SRAMs
                                   48.8
IR drop                            0.08% (0.91 mV)
DRC, LVS, antennas, electrical     pass
Coverage, lines and branches       99.82%, 98.39%
Mutants, all and control           100.0%, 90.0%
=================================  ===========================

The worst path of each mode and corner is in ``r51_paths.rst``, and the
cells by kind at each stage in ``cells.rst``. The layout picture
``layout.png`` and the placement picture ``place.png`` are this run's. Not
run: the kit's extra DRC rules, the density check and the stricter antenna
deck.
