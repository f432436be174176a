r16: layout of the frozen RTL
=============================

This run took commit b204a59, the frozen RTL with the speed script and the
lower routing derates at the channel mouths, from the floorplan on, reusing
the synthesis of r15 (the same RTL and settings).

Placement and clock tree
------------------------

Setup repair after detailed placement left -0.17 ns (TNS -5.18 ns). After the
clock tree and its hold repair::

    [INFO RSZ-0032] Inserted 1743 hold buffers.
    slow setup WNS -0.942 TNS -67.343 hold WNS 0.045 TNS 0.000
    fast setup WNS 1.968 TNS 0.000 hold WNS 0.049 TNS 0.000

Global route
------------

With Metal5 derated by 0.05 and Metal3 by 0.40, global routing went from 67
overflows in r13 to one, left to the detailed router::

    Total          2533929        656626           25.91%             1 /  0 /  1

Repair on the global routes took 19 minutes and ended at -0.818 ns, again on
bank 2's sums, with 195 failing endpoints; it inserted 339 hold buffers. The
antenna repair inserted 120 diodes.

What was not reached
--------------------

Detailed routing, fill, the final report and the layout stream were still
running when this record was written, so this run has no sign-off figures.

=================== ================ ================
Figure              r13              r16
=================== ================ ================
Setup WNS, tree     -0.779 ns        -0.942 ns
Setup TNS, tree     -41.596 ns       -67.343 ns
Hold WNS, fast      +0.047 ns        +0.049 ns
Global route        67 overflows     1 overflow
Setup WNS, GRT      not reached      -0.818 ns
=================== ================ ================
