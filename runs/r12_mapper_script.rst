r12: carry-select add, and the mapper's target found to do nothing
==================================================================

This run took commit 80e9b4b, with the bank's 25-bit add split into halves
and the schedule read-back taken from its capture register, and was stopped
after the clock tree.

Result
------

Setup was worse than in r11, at -0.80 ns after placement and -1.130 ns after
the tree, again on bank 1's sums. The add was still about 25 gates deep, and
the last gate drove a long wire to the sum register::

    _145691_/Y (sg13g2_nand3_1)                        7.874
    ... nor3, nand3, nand2, nor2, and3, nand2, nor2b, buf_8 ...
    1  0.083  1.253  1.149  10.777 ^ _146075_/Y (sg13g2_o21ai_1)
    u_accumulation.u_bank1.sum_imag[18]/D              10.820
    slack (VIOLATED)                                   -1.130

Diagnosis
---------

The bank was synthesized alone with the flow's two ABC scripts at the slow
corner. The area script gave the same netlist at targets of 4.5, 3.5 and
2.8 ns, with an estimated delay of 9.2 ns, because neither script reads the
target. The speed script gave 4.6 ns for 5% more area. The target had
therefore changed nothing in r10 to r12, and the depth of the loop came from
the area script.

============================ ============ ============
Scatter-add bank alone       area script  speed script
============================ ============ ============
ABC delay estimate           9,170 ps     4,633 ps
Cell area with flip-flops    28,682 um2   30,124 um2
============================ ============ ============

Fix
---

The flow maps with the speed script, and no target is set (commit 1a09e96).
