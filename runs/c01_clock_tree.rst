c01: SRAM clocks on early taps
==============================

This run took the placed database of a build of the unchanged flow
(``3_place.odb``) through the clock tree stage three times, with
the tree of specification section 3.4. The stage was run through the ORFS
target of the Makefile's ``cts`` rule at four threads, on copies of the
placed database, because the stamps would have rebuilt synthesis for the
change of ``config.mk``::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=4 \
      [FLOW_VARIANT=... HOLD_SLACK_MARGIN=... CTS_ARGS=...] clean_cts do-cts

The stock tree of the same placement, ``4_cts.odb`` of an unchanged flow,
was the reference. Every database was then read in a fresh session by
``scripts/clock_report.tcl`` and by a timing script that reads ``func.sdc``
after the tree, as the flow does.

Cause
-----

The stock tree put the 14 SRAM clock pins with the clock gates and balanced
them with the registers, so the SRAMs were clocked 0.11 ns after the
registers' mean at the slow corner. Every SRAM input then needed its 0.9 to
1 ns of input hold from delay cells: 339 of the 1,682 delay cells lay on
SRAM input paths, 108 of them driving the pins.

Fix
---

``flow/clock.tcl`` takes the SRAM clock pins off ``clk`` before the tree, and
``flow/cts.tcl`` hangs each bank's pins, and each table's, on two
``sg13g2_buf_8`` fed from the ungated tree at 1.0 ns ahead of the
registers' mean. The taps landed as follows::

    Registers' mean clock arrival at slow 2.750 ns, SRAM target 1.750 ns
    SRAM tap bank2    at 1.887 ns, +0.137 ns from the target
    SRAM tap bank0    at 1.703 ns, -0.047 ns from the target
    SRAM tap bank1    at 1.804 ns, +0.054 ns from the target
    SRAM tap schedule at 1.910 ns, +0.161 ns from the target
    SRAM tap weight   at 1.773 ns, +0.024 ns from the target

After hold repair, a delay cell still drove an SRAM input in 17 places (6
at a margin of 0.05 ns), and each got a buffer in front of the pin::

    Delay cells at SRAM inputs moved back by a buffer: 17

Runs
----

Run c01a is the committed setting, with a hold margin of 0.10 ns. Run c01b
tried trunk buffers 200 um apart to shorten the tree. The registers' mean
fell from 2.750 to 2.442 ns, but no tree buffer within 1,000 um of bank 2
was early enough, and the stage stopped as designed::

    SRAM tap bank2    at 1.721 ns, +0.279 ns from the target
    [ERROR FLW-0914] SRAM tap bank2 is more than 0.25 ns from its target

Run c01c repeats c01a at the stock hold margin of 0.05 ns, to separate the
tree's effect on the delay cells from the margin's.

Result
------

The figures below are from the fresh sessions, on placement parasitics.
Insertion is the middle of early and late arrival, given as least, mean and
greatest.

=================================== ====================== ====================== ======================
Figure                              stock tree, 0.05       c01a, 0.10             c01c, 0.05
=================================== ====================== ====================== ======================
Registers, slow (ns)                2.808 / 3.168 / 3.463  2.455 / 2.752 / 2.955  as c01a
Registers, fast (ns)                1.397 / 1.637 / 1.791  1.292 / 1.433 / 1.585  as c01a
Register skew, slow / fast (ns)     0.655 / 0.394          0.500 / 0.292          as c01a
Bank loop registers, slow (ns)      3.031 / 3.172 / 3.244  2.455 / 2.647 / 2.751  as c01a
Bank loop skew, slow / fast (ns)    0.212 / 0.142          0.296 / 0.162          as c01a
SRAMs, slow (ns)                    3.121 / 3.282 / 3.398  1.708 / 1.808 / 1.914  as c01a
SRAMs, fast (ns)                    1.649 / 1.701 / 1.734  0.961 / 1.025 / 1.093  as c01a
SRAM skew, slow / fast (ns)         0.277 / 0.084          0.206 / 0.132          as c01a
SRAMs to registers' mean, slow      +0.113                 -0.838 to -1.044       as c01a
SRAMs to registers' mean, fast      +0.063                 -0.340 to -0.472       as c01a
Delay cells driving an SRAM input   108 (122 pins)         0                      0
Delay cells in a chain to one       231                    19                     6
Delay cells elsewhere               1,343                  2,312                  1,095
Delay cells, all                    1,682                  2,331                  1,101
Setup WNS, slow (ns)                -0.144                 -0.274                 -0.171
Setup TNS, slow (ns)                -2.361                 -2.436                 -0.734
Bank loop setup, slow (ns)          -0.144                 -0.120                 -0.068
Setup WNS, fast (ns)                +2.227                 +2.155                 +2.155
Hold WNS, slow (ns)                 -0.034                 +0.230                 +0.123
Hold WNS, fast (ns)                 -0.093                 +0.098                 +0.045
SRAM read path, worst (ns)          +0.346                 +1.385                 +1.385
SRAM input hold, worst (ns)         +0.050                 +0.100                 +0.045
SRAM input setup, worst (ns)        +1.533                 +1.233                 +1.233
Stage time                          4 min 20 s             6 min 41 s             6 min 42 s
=================================== ====================== ====================== ======================

The stock tree's own stage printed hold at +0.050 (slow) and +0.043
(fast). Read again in a fresh session, it misses by 0.093 ns at the fast
corner on ``snap_data[13]`` to ``u_buffer.data_q[13]``. The cause of that
difference was not traced. The stage of c01a printed the same hold and
slow-corner figures as its fresh session.

The early taps cut the delay cells on SRAM input paths from 339 to 19, and
gave the SRAM read paths about 1 ns. The SRAM input setup lost 0.3 ns and
keeps 1.2 ns. Without the SRAMs the register tree is 0.42 ns shorter at the
slow corner and its skew 0.15 ns smaller. At the same margin of 0.05 ns,
the new tree needs 1,101 delay cells against 1,682, and its setup TNS is a
third of the stock tree's. The margin of 0.10 ns adds 1,230 delay cells on
register paths: before hold repair, 1,134 register endpoints lay between
0.05 and 0.10 ns of hold slack.

The worst setup path of c01a and c01c is no longer the bank loop but the
weight table's capture register into the readout, which the new tree clocks
0.34 ns apart::

    0.000    2.905 ^ u_readout.weight_rdata[22]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
             9.841 ^ u_readout.section_words[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
            -0.274   slack (VIOLATED)

Not run or not checked
----------------------

No run went past the clock tree, so routing, the ECO and the sign-off
command's judgement of this tree are open, as is the question whether the
margin of 0.10 ns leaves hold met at sign-off. The slew at the SRAM clock
pins, which the sign-off command limits to 150 ps at the typical corner, was
not measured, since only the slow and fast views were loaded. The trunk of
200 um was not taken further than the failed tap of c01b, and the readout
path above was not repaired. The clock report
failed, as it must, on the placed database (``FAIL: no clock tree buffer``),
on a missing database, on a file that is not a database, and on the stock
tree (``FAIL: 122 SRAM input pins are driven by a delay cell``). It passed
c01a. The stage's own check, run alone on the stock tree, stopped as it
must, and its buffering step, run before it on the same database, moved
all 108 delay cells back and let the check pass::

    [ERROR FLW-0915] 122 SRAM input pins are still driven by a delay cell
    Delay cells at SRAM inputs moved back by a buffer: 108
