r26 and r27: capture registers in the floorplan
===============================================

These runs kept the settings of r24 and placed the 288 capture registers in
the floorplan instead: on the first row outside each macro's halo, in front
of its pin, held through global placement and released for stitching. The
macro placer's own pass stops on fixed standard cells in its area
(MPL-0050), so the registers are placed in its POST hook.

r26
---

Setup repair on the tree reached -0.019 ns, and then the 2,336 delay cells
of hold repair were legalized among the rest::

    [INFO RSZ-0032] Inserted 2336 hold buffers.
    slow setup WNS -3.129 TNS -122.452 hold WNS 0.152 TNS 0.000

r27
---

The same tree, with only new and resized cells moving in that legalization::

    slow setup WNS -0.810 TNS -22.971 hold WNS 0.152 TNS 0.000
    fast setup WNS 2.234 TNS 0.000 hold WNS 0.078 TNS 0.000

Global routing then left 80 overflows, 56 of them on Metal5::

    Metal3          629307        292520           46.48%             2 /  0 / 21
    Metal5         1059553        134960           12.74%             3 /  0 / 56
    Total          2677042        679990           25.40%             6 /  1 / 80

Since the flow's incremental routes do not allow congestion (r25), the run
was stopped.

Outcome
-------

None of the settings tried in r23 to r27 reached a routable layout in the
time left: the command's parasitic scaling and kit cut resistances, 20%
slew and capacitance margins, a hold margin of 0.08 ns, the capture
registers at their pins, buffers at the ``scan_out`` ports, and the locked
legalization after hold repair. The flow at the current commit is that of
r22, which routed. Which of these changes brings the channels' overflow is
not known; r22, without any of them, had none.

============================== ========== ========== ==========
Figure                         r22        r24        r27
============================== ========== ========== ==========
Setup after the tree (flow)    -0.144 ns  -0.595 ns  -0.810 ns
Hold after the tree, fast      +0.043 ns  +0.025 ns  +0.078 ns
Delay cells from hold repair   1,682      2,172      2,336
Global route overflow          0          160        80
============================== ========== ========== ==========

The figures after the tree of r24 and r27 are on the command's parasitic
scaling and those of r22 on the platform's values, so they do not compare
directly.
