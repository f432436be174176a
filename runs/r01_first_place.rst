r01: first placement of the full RTL
====================================

The first run took the RTL through synthesis, floorplan and placement with
ABC's target at the clock period (7.272 ns). It used an earlier state of the
RTL than the later runs (11 clock gates, 11,210 flip-flops).

Result
------

Setup at the slow corner missed by 3.1 ns. Every failing endpoint was a
bank's accumulate register, and the worst path ran 55 gates deep::

    Startpoint: u_accumulation.u_bank1.source[0]$_DFF_PN0_
    Endpoint: u_accumulation.u_bank1.sum_imag[8]$_DFF_PN0_
         2    0.018    0.426    0.458    1.306 ^ _203971_/Y (sg13g2_a221oi_1)
         2    0.009    0.131    0.197    1.503 v _203974_/Y (sg13g2_nor2b_1)
         1    0.004    0.066    0.102    1.605 ^ _203976_/Y (sg13g2_nand2b_1)
         2    0.008    0.143    0.119    1.724 v _203978_/Y (sg13g2_o21ai_1)
       ...
                                        -3.131   slack (VIOLATED)

Cause
-----

The loop is one AND-OR select and a 25-bit add, which the RTL keeps short on
purpose. The mapped netlist holds it as a ripple carry of alternating
``o21ai`` and ``nand2b`` gates. The flow maps the adder to a Kogge-Stone
structure ahead of ABC, and ABC then gives area back on every path that meets
its target. It was given the clock period, and its model of a path has no
wire, setup, clock-to-output, uncertainty or derate, so the 25-bit ripple
appeared to fit.

Fix
---

ABC's target was set to 5 ns (``ABC_CLOCK_PERIOD_IN_PS`` in
``flow/config.mk``), which leaves about 2.3 ns of the period for what it does
not see. The result is in ``r03_abc_target.rst``.

=================== ============
Figure              r01
=================== ============
Synthesized cells   147,841 (69,279 without mapper buffers)
Core                2454.24 x 1534.68 um, 52.97% at the start
Setup WNS, slow     -3.131 ns
Setup TNS, slow     -469.283 ns
Hold WNS            -0.606 ns slow, -0.244 ns fast (before the clock tree)
=================== ============
