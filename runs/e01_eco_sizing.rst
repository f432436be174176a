e01: ECO on r22, sizing and hold only
=====================================

This run took the routed database of r22 through ``flow/eco.tcl`` as of
commit 98831c3: the sign-off command's parasitics of r22 read by corner,
setup repaired by sizing and pin swaps alone, hold by delay cells, the cells
that did not change locked around legalization, and every signal net routed
again. The sign-off command then judged its timing alone
(``--only timing``), with the ECO's database in place of r22's.

The ECO read r22's slack as the command does::

    ECO before slow setup WNS -1.050 TNS -75.258 hold WNS -0.016 TNS -0.016
    ECO before fast setup WNS 2.420 TNS 0.000 hold WNS -0.072 TNS -0.135

It resized 27 cells, swapped pins on 15 and added 161 delay cells. The router
left no violation.

Result
------

============================= ============== ==============
Figure at sign-off            r22            e01
============================= ============== ==============
Setup, func, slow             -1.050 ns      -0.828 ns
Failing endpoints, TNS        173, -75.26 ns 143, -34.98 ns
Hold, func, fast              -0.027 ns      +0.039 ns
Hold, func, typical           -0.017 ns      +0.090 ns
SRAM pins over 64 fF          37             34
SRAM inputs over their slew   12             15
Scan ports without a buffer   5              2
============================= ============== ==============

The worst setup path is still a bank loop (``u_bank0/source[1]`` to
``sum_imag[22]``). Sizing alone recovers about 0.2 ns of it, and hold is met
at every corner. The electrical misses stay, because this ECO repaired no
slew or capacitance. Runs e02 to e06 tried to add that repair and the port
buffers, and none was adopted. This ECO is the one that ``make signoff``
runs.
