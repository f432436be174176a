r50: second hold round in the ECO, candidate of release 1.3
===========================================================

Run r49 met every goal of release 1.3 but hold, at +0.0116 ns against
0.030 ns, on one path at the fast corner in both modes. This run finds the
cause in r49's reports and repairs it in the ECO, on r49's routed database.

Cause
-----

The path runs from bank 0's ``last[5]`` to its ``drained`` register. The
capture clock reaches ``drained`` through ``clock_leaf_1``, an
``sg13g2_buf_16`` that the ECO itself hangs beside a register on a trunk
net 400 um or more from the net's driver (the name takes a number from
``insert_buffer``)::

    clkbuf_6_15__f_clk_regs/X (sg13g2_buf_16)         0.0586    1.1209
    u_accumulation.u_bank0/clock_leaf_125130/X (sg13g2_buf_16)
                                                      0.1291    1.2500
    u_accumulation.u_bank0/drained$_DFF_PN0_/CLK      0.0004    1.2504

The ECO's first round adds that buffer and then repairs hold in the same
session, while the new buffer's nets have no parasitics::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 23 endpoints with hold violations.
        final |       0 |      23 |            0 |    +0.0% |   0.058 |   0.000 | ...

So the repair saw +0.058 ns at fast, and once the buffer's input wire was
routed its own extraction read +0.004 ns, and the sign-off command
+0.0116 ns.

Fix
---

The ECO (``flow/eco.tcl``, commit 56ed57f) now extracts its routed result
and repairs hold a second time on that extraction, with a hold margin of
0.05 ns and the setup goal of 0.364 ns kept as setup margin. It then
legalizes only the new cells and routes the nets that they changed, as the
first round does. Both rounds share one procedure for legalizing and
routing.

Run
---

The changed ECO ran on r49's routed database and its sign-off parasitics,
at seven threads, in a scratch folder. Its database took the place of the
ECO variant's database in r49's build, and ``make eco`` in r49's checkout,
with only ``flow/eco.tcl`` brought to commit 56ed57f, wrote the final report
and the layout stream. The flow before the ECO is r49's (commit 98212b1),
whose only difference from commit 1460252 in ``flow/`` is a count in the
drive rule's log (``flow/drivers.tcl``, commit 10cc005), which changes no
cell. ``signoff run signoff/flinders_cov.toml --record`` then ran in that
checkout, and the project's scan-shift, four-state and table-reset checks
beside it.

The ECO's lines::

    ECO before slow setup WNS 0.413 TNS 0.000 hold WNS 0.052 TNS 0.000
    ECO before fast setup WNS 2.424 TNS 0.000 hold WNS 0.007 TNS 0.000
    ECO: 31 cells added, 58 nets routed again
    ECO round1 slow setup WNS 0.749 TNS 0.000 hold WNS 0.169 TNS 0.000
    ECO round1 fast setup WNS 2.489 TNS 0.000 hold WNS 0.004 TNS 0.000
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
        final |       0 |       2 |            0 |    +0.0% |   0.057 |   0.000 | ...
    ECO: 2 cells added, 0 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    ECO after slow setup WNS 0.749 TNS 0.000 hold WNS 0.199 TNS 0.000
    ECO after fast setup WNS 2.489 TNS 0.000 hold WNS 0.057 TNS 0.000

The first round is the same as r49's, line for line. In the second round
the count of nets routed again is 0, because the nets that the repair
buffered had already lost their wires in the repair; the detailed router
routed them (33 violations in its first pass, none in its last).

Verdict
-------

::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flinders_cov: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` read no lock folder beside this checkout, which lies outside the
project's work folder. The project's checks passed: 8 chains, all 12,390
scan flip-flops on them and every bit returned, every control output known
after reset, and the table-reset check. ``runs/signoff.csv`` is this run's
record (commit 1460252), and the hold row left ``signoff/pending``.

Figures
-------

==============================================  ==================  ==================
Figure at sign-off                              r49                 r50
==============================================  ==================  ==================
Setup, func, slow                               +0.575 ns           +0.575 ns
Setup, func, typical / fast                     +1.790 / +2.480 ns  +1.790 / +2.480 ns
Hold, func, slow / typical                      not read            +0.227 / +0.121 ns
Hold, func and shift, fast                      +0.0116 ns          +0.0578 ns
Setup, shift, slow                              not read            +2.401 ns
Worst hold path, fast                           bank 0's ``last``   matrix store word
                                                to ``drained``      26 to word 32
Clock slew at typical                           94.6 ps             94.6 ps
Port register skew, slow, shift                 0.572 ns            0.572 ns
Registers' mean insertion, slow                 2.664 ns            2.664 ns
Power, workload at typical                      115.03 mW           115.03 mW
Cell area                                       1,444,914 um2       1,444,946 um2
Placed cells                                    67,463              67,465
IR drop, DRC, LVS                               pass                pass
==============================================  ==================  ==================

After the second round the path of r49 holds +0.277 ns at fast (the
command's table of endpoints, ``sta.tsv``). The least hold is now the
matrix store's scan-chain path from word 26 to word 32, which also set the
fast-corner hold of release 1.2 in mode ``func``, at +0.0578 ns.
