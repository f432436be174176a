r05: removing every chain of repair buffers
===========================================

This run removed every ``rebuffer`` cell that drives or is driven by another
one, right after the setup repair of r04.

Result
------

The 47-cell chain was gone and the bank loops came back to -0.25 ns, but the
worst slack fell to -1.094 ns::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_control.matrices[15]$_DFFE_PN0P_
         1    0.024    0.347    0.338    3.802 v _162536_/Y (sg13g2_nand3_1)
         3    0.467    0.103    0.313    4.115 v place26315/X (sg13g2_buf_16)
         2    0.010    0.356    1.412    5.528 ^ _162538_/Y (sg13g2_nor3_2)
                                        -1.094   slack (VIOLATED)
    Buffers in chains: 55
    [INFO RSZ-0026] Removed 61 buffers.

Cause
-----

The rule also took out the repeaters that repair had put along the 1 mm net
from ``mat_ready`` to the matrix counter, so one ``buf_16`` drove 0.47 pF of
wire. A repeater chain is spread along its wire, while the failed chain sat
in one spot.

Fix
---

Only chains of eight or more buffers whose buffers lie on average within
20 um of the next are removed (``flow/place.tcl``).

=================== ============
Figure              r05
=================== ============
Setup WNS, slow     -1.094 ns
Setup TNS, slow     -10.976 ns
Hold WNS            -0.616 ns slow, -0.249 ns fast (before the clock tree)
=================== ============
