p03: product lanes in inclusive regions
=======================================

Run r46 left each product lane pulled across the block. In its routed
layout (``make lane-report`` on the sign-off database) lane 1's first
product stage spreads over 548 um around a point 568 um west of its second
stage, and that stage lies 1,239 um from the bank's capture registers. The
worst path of r46 ran inside lane 1, from the first stage to the second.

=====  ===============  ===============  ================  ==================
Lane   Element to       First to         Second to         First stage,
       first (um)       second (um)      capture (um)      widest (um)
=====  ===============  ===============  ================  ==================
0      471              210              519               461
1      239              568              1,239             548
2      353              299              863               381
=====  ===============  ===============  ================  ==================

Distances are between the groups' mean places (half-perimeter), and the
widest figure is the largest distance of a register from its group's mean.

Change
------

Commit 57b9185 with ``LANE_REGION = 300`` put each lane's registers, with
its two element registers, in an inclusive region of 300 x 300 um at the
west mouth of its bank's channel (``dbRegion``, ``INCLUSIVE``). The flow ran
from synthesis at seven threads.

Result
------

The regions were made as intended::

    Lane 0: 268 registers in 1399.8 846.2 1699.8 1146.2
    Lane 1: 266 registers in 1399.8 452.2 1699.8 752.2
    Lane 2: 266 registers in 1399.8 58.3 1699.8 358.3

The placer counted the macros of the whole core as fixed area inside each
region and gave each a negative utilization::

    [INFO GPL-0015] Region area:                 90000.000 um^2
    [INFO GPL-0017] Fixed instances area:       763325.338 um^2
    [INFO GPL-0019] Utilization:                    -2.281 %

and stopped after 24 seconds::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow
    change: 0.0649995, HPWL increase: 38.017%.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

This is the same failure as the loop regions of r15. No setting of the
placer was tried against it, since the negative utilization shows that the
regions' area is not read as drawn.

Fix
---

The regions were replaced by the lane boxes of ``flow/lanes.tcl``: after
global placement each lane's registers are moved into the same box in the
order that the placer gave them, held there, and the placement is redone
around them (run p04). A first form of that run called
``global_placement -incremental``, which only places unplaced cells and did
nothing (``GPL-0156``), and was stopped at the detailed placement.
