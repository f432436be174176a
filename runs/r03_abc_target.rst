r03: ABC target of 5 ns
=======================

This run mapped with ABC's target at 5 ns. The RTL had moved on since r01
(103 clock gates, 11,353 flip-flops), so the cell counts of the two runs are
not comparable. Placement stopped after the flow's own slew and load repair,
with no setup repair.

Result
------

The banks' adders came out as parallel-prefix adders, and the accumulate
loops fell from -3.1 ns to between -0.23 ns and +0.1 ns. Two other causes
remained::

    Startpoint: mat_ready (input port clocked by core_clk)
    Endpoint: u_control.matrices[15]$_DFFE_PN0P_
                                3.300    3.300 ^ input external delay
         1    0.009    0.171    0.246    3.791 v _162663_/Y (sg13g2_nand3_1)
         1    0.130    0.089    0.225    4.016 v place26048/X (sg13g2_buf_8)
         1    0.186    0.061    0.303    4.319 v place26047/X (sg13g2_buf_16)
         2    0.163    0.066    0.420    4.739 v place26046/X (sg13g2_buf_16)
       ... 16 gates of a 16-bit increment ...
                                        -0.762   slack (VIOLATED)

    Startpoint: u_accumulation.u_bank1.source[2]$_DFF_PN0_
    Endpoint: u_accumulation.u_bank1.sum_real[4]$_DFF_PN0_
         8    0.170    1.078    0.867    1.729 ^ place24961/X (sg13g2_buf_1)
                                        -0.233   slack (VIOLATED)

The first is in the RTL. ``mat_ready`` arrives 3.3 ns into the cycle and
goes, through the enable of the matrix counter, into a 16-bit increment, and
the counter lies about 1 mm from the pin. The same input also enables all 128
``mat_data`` registers (-0.12 ns). The second is physical: the flow's repair
fixes only slew and load against the kit's 2.5 ns limit, so a ``buf_1``
drives 0.17 pF of the select net in 0.87 ns.

Fix
---

The ``mat_ready`` paths were reported for the RTL, where the port is meant to
enter a register first. Setup repair was added after detailed placement
(``flow/place.tcl``), see ``r04_setup_repair.rst``.

=================== ===========================================
Figure              r03
=================== ===========================================
Synthesized cells   48,450 without mapper buffers
Core                2360.16 x 1477.98 um, 52.90% at the start
Placed cell area    1,908,144 um2 with macros, 55%
Routing overflow    1.09% of tiles (placer's estimate)
Setup WNS, slow     -0.762 ns
Setup TNS, slow     -7.993 ns
Hold WNS            -0.590 ns slow, -0.239 ns fast (before the clock tree)
=================== ===========================================
