r33: bank registers at their pins, shared ties and scan output buffers
======================================================================

This run brought three changes to the end of global placement and took the
flow through detailed placement at four threads, first on the frozen RTL
(r33a) and then on the revised bank RTL (r33b, r33c). The bank registers are
placed by query, the tie cells are shared by location, and every
``scan_out`` port gets a buffer at stitching. The floorplan check now holds
the frozen outline and the die area goal of the locked limits, and only
reports utilization.

Tie cells
---------

The flow's repair gave every tie load a cell of its own. The tie cells carry
no fanout limit in the Liberty, so the library's ``default_max_fanout`` of 8
applies. Sharing them by location gave the same count on both RTLs::

    Ties sg13g2_tiehi: 4609 loads, fanout limit 8, 577 shared ties
    Ties sg13g2_tielo: 1538 loads, fanout limit 8, 193 shared ties

The count before sharing is given in the table below.

==================== ================== ==================
Figure               One tie a load     Shared
==================== ================== ==================
Tie cells            6,155              770
Tie cell area        44,671 um2         5,588 um2
==================== ================== ==================

Sharing saves 39,082 um2 of cells, close to the 42,000 um2 of the 662
scan flip-flops that the revised RTL adds.

The 8 scan outputs held 8 of the 6,155 cells before. They now leave their tie
for a ``sg13g2_buf_2`` beside the port, and the floorplan check traced all
eight chains through those buffers on every run. ``outline.py`` counts the
shared ties (770 for 6,147 loads), and the outline stays at the frozen size.

Bank registers
--------------

On the frozen RTL only the capture registers exist, so ``BANK_GROUPS`` held
``capture`` alone. On the revised RTL it holds ``capture write loop``, and
each bank's loop group counts 179 registers (``sum`` and ``operand`` of 32
bits, ``product`` of 25 bits, each for both parts, and one ``loop_select``
for both parts). A query for the write registers on the frozen RTL stopped
the flow as intended::

    [ERROR FLW-0902] no register write_real in bank 0

The registers are left ``PLACED``, not fixed, so that repair and
legalization can still move them. With the capture registers held fixed
through global placement, runs r26 and r27 reached no routable layout. Run
r15 showed that a placement region for the loop makes global placement
diverge, and run r19 that detailed placement moves cells far from a box
drawn by script. Run r33b packed the loop
at 60% of its columns' width and r33c at 40%. Their distances after detailed
placement and repair (``make bank-report``) are as follows.

========== ======== ================ ================ ================
Run        Bank     Capture, mean    Write, mean      Loop box
                    and worst (um)   and worst (um)   (um)
========== ======== ================ ================ ================
r33a       0        14.7, 26.8       none             none
r33a       1        18.0, 31.8       none             none
r33a       2        17.8, 30.8       none             none
r33b       0        31.4, 110.2      31.3, 101.3      314.9 x 102.1
r33b       1        35.5, 125.1      39.4, 135.4      353.3 x 98.3
r33b       2        31.6, 93.8       33.3, 82.1       319.2 x 102.1
r33c       0        25.3, 87.0       27.4, 98.2       363.4 x 105.8
r33c       1        29.4, 101.5      31.0, 88.1       401.8 x 98.3
r33c       2        26.8, 76.8       31.2, 72.5       371.5 x 102.1
========== ======== ================ ================ ================

The loop boxes were written as 224 x 95 um (r33b) and 336 x 95 um (r33c)
from the channel's west mouth. Legalization and repair widened them and
moved their west ends 17 to 34 um out of the channel. The capture and write
registers share the two rows in front of the pins, so legalization spreads
them along those rows.

Placement
---------

Timing is that of ``scripts/report_timing.tcl`` on ``3_place.odb`` with
ideal clocks. The worst endpoints of r33c lie in the product lanes; the
worst bank loop endpoint is ``u_bank0/sum_real[30]`` at -0.01 ns.

========================== ============ ============ ============
Figure                     r33a         r33b         r33c
========================== ============ ============ ============
RTL                        frozen       revised      revised
Loop packing               none         60%          40%
Scan flip-flops            11,760       12,422       12,422
Utilization after scan     51.88%       53.19%       53.19%
Utilization after repair   54.43%       55.81%       55.81%
Setup WNS, slow            -0.121 ns    -0.059 ns    -0.051 ns
Setup TNS, slow            -0.262 ns    -0.443 ns    -0.321 ns
Floorplan check            19 pass      19 pass      19 pass
========================== ============ ============ ============

The floorplan check passed every rule on all three runs, with the die at
2417.76 x 1523.34 um (3,683,071 um2, exactly at the goal). Its own failure
case fails on the outline, die area, macro orientation, north pin order and
routing layer rules.

Failure at the clock tree
-------------------------

Both runs on the revised RTL stopped in the legalization that follows the
clock tree builder::

    [INFO DPL-0035]  u_accumulation.gen_lane2.u_bank2/operand_real\[29\]$_DFF_PN0_
    [ERROR DPL-0036] Detailed placement failed.

In r33c the seven cells without a site were readout registers at
x = 1923 to 1940 um and y = 166 to 200 um, inside bank 2's channel and its
loop box, where the cells cover 119% of the area around them. The loop
registers are moved into the channel after global placement, and the cells
already there are not moved out of it. A trial that held the bank registers
and called an incremental global placement changed nothing, because the
placer skips incremental mode when every cell already has a place::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

It was stopped during design repair and is not kept. The other cells still
have to give way, by a global placement with the bank registers held or by
an exclusive region at the mouth.

Not run
-------

No clock tree, global route or timing after the tree exists for this flow,
so the global route overflow and the channels' usage
(``make channel-usage``) are not known. That report was seen to stop on a
database without global-route guides. The sign-off command was not run. The
run on the frozen RTL used an earlier form of the register query that took
name and part apart; it placed the same registers.
