r32: make signoff from a clean checkout, ECO included
=====================================================

This run is ``make signoff`` at eight threads on a clean checkout of the
flow of r22 with the ECO of run e01 added to it. It rebuilt synthesis,
floorplan, placement, the clock tree, routing and the layout stream, ran the
sign-off command's timing checks on the routed database for their
parasitics, ran the ECO on them, streamed the ECO's layout, and then ran
``signoff run`` in full on that layout, followed by the project's scan-shift,
four-state and table-reset checks. The ECO script was set back to e01's
steps while the run was in detailed routing, before its ECO stage began.

The databases up to the clock tree are identical to r22's (the flow prints
the same hash of ``4_1_cts.odb``). Global routing took 1,414 s, against
about 600 s in the runs before, and its database differs from r22's, but
the ECO printed e01's figures to the last digit::

    ECO after slow setup WNS -0.423 TNS -5.204 hold WNS 0.078 TNS 0.000
    ECO after fast setup WNS 2.361 TNS 0.000 hold WNS 0.036 TNS 0.000

Result
------

The command's verdict::

    SIGNOFF FAIL flinders_cov (not signed off): 28 passed; failed: record;
    open: slack, electrical; not applicable: frozen, levels, faults

============================= ============== ==============
Figure at sign-off            r22            r32
============================= ============== ==============
Setup, func, slow             -1.050 ns      -0.828 ns
Failing endpoints, TNS        173, -75.26 ns 143, -34.98 ns
Hold, worst corner            -0.027 ns      +0.039 ns
Setup, shift, slow            +1.476 ns      +1.466 ns
SRAM read pins over 64 fF     37             34
SRAM inputs over their slew   12             15
Scan ports without a buffer   5              2
Placed cells                  74,521         74,693
Power, workload               153.6 mW       153.6 mW
IR drop                       0.13%          0.13%
DRC, LVS, antennas            pass           pass
============================= ============== ==============

``record`` failed because setup moved from the recorded -1.050 ns; a timing
run with ``--record`` then renewed ``runs/signoff.csv``. Scan shift passed
through all eight chains (11,760 flip-flops), no control output was unknown
after reset, and no table macro input has an asynchronous reset in its
fan-in. ``r32_paths.rst`` has the worst paths of each mode and corner, and
``layout.png`` is the ECO's routed layout.
