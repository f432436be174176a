r06: setup met at placement
===========================

This run removed only local chains of repair buffers (eight or more, within
20 um of each other on average). The RTL had changed again since r05: the
matrix counter now counts a registered pulse, so ``mat_ready`` no longer
reaches it. Synthesis, floorplan and placement all ran afresh.

Result
------

Setup is met at the slow corner with ideal clocks, 5% derate and 220 ps of
uncertainty. No chain of repair buffers was left to remove::

    [INFO RSZ-0094] Found 32 endpoints with setup violations.
    Buffers in local chains: 0
    worst slack max 0.03
    tns max 0.00

The worst paths are the banks' accumulate loops, which the RTL keeps to one
select and one add. The worst of them runs 38 gates deep::

    Startpoint: u_accumulation.gen_lane2.u_bank2.source[2]$_DFF_PN0_
    Endpoint: u_accumulation.gen_lane2.u_bank2.sum_imag[30]$_DFF_PN0_
         2    0.021    0.133    0.386    0.386 v .../source[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7    0.115    0.096    0.199    0.585 v place26108/X (sg13g2_buf_8)
         2    0.020    0.465    0.355    1.671 ^ _146911_/Y (sg13g2_a221oi_1)
       ... 25-bit prefix add and saturation, 30 gates ...
                   0.064    0.000    6.660 v .../sum_imag[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                         0.029   slack (MET)

The twelve worst endpoints are all ``sum_imag`` bits of banks 1 and 2, with
0.03 to 0.07 ns to spare.

Hold is not repaired before the clock tree. Its worst endpoints are the
banks' SRAM write inputs (``B_DIN``), whose hold requirement is 0.37 ns at
the fast corner and near 1 ns at the slow corner, which the architecture
covers with delay cells.

What was not checked
--------------------

Timing uses placement parasitics and ideal clocks. The closing notes for this
kit expect setup to read about 0.6 ns worse at global routing than after the
clock tree, so the 29 ps here is no margin for the later stages.

=================== ============================================
Figure              r06
=================== ============================================
Synthesized cells   48,276 without mapper buffers (99,174 with)
Placed cells        61,698 (11,357 scan flip-flops, 103 clock gates, 6,121 ties, 7,303 buffers)
Core                2359.20 x 1477.98 um, 52.88% at the start
Placed cell area    1,904,676 um2 with macros, 54.6%
Routing overflow    1.22% of tiles (placer's estimate)
Setup WNS, slow     +0.029 ns
Setup TNS, slow     0.000 ns
Hold WNS            -0.591 ns slow, -0.238 ns fast (before the clock tree)
=================== ============================================
