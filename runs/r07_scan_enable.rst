r07: chains stitched, scan enable left on one net
=================================================

This run was the first with the eight scan chains, stitched by
``flow/stitch.tcl`` at the end of global placement. It joined every scan
flop's ``SCE`` to ``scan_en``, which until then reached only the 103 clock
gates and a few gates of the SRAM enables.

A first attempt ran the stitch in the hook of the placement stage without
pins. That stage is skipped when the floorplan has placed the pins, so the
cells had no location yet and the chains came out in netlist order. It was
stopped before detailed placement and the hook was moved to the end of
global placement.

Result
------

The chains were built as planned and the floorplan check traced them::

    Scan chain 0: 1533 registers, u_control.applied_context\[45\]$_DFFE_PP_ to ...
    Scan chain 7: 622 registers, u_ring_reset.stage1$_DFF_PN0_ to u_ring.ring\[127\]$_DFFE_PN0P_
    PASS scan-chains: 8 chains of [1533, 1534, 1533, 1534, 1533, 1534, 1534, 622] flops

Setup failed by 14.75 ns at two SRAM enables::

    u_accumulation.u_issue.u_sched.u_ram/A_MEN (RM_IHPSG13_1P_256x64_c2_bm_bist)  -14.06  0.70  -14.75 (VIOLATED)
     1    0.008   16.375    0.089    0.695 v _160677_/Y (sg13g2_nor2_1)
                  21.834    0.000    0.696 v u_accumulation.u_issue.u_sched.u_ram/A_MEN

Cause
-----

The net ``scan_en`` held 11,468 loads and 72 pF, driven by the port alone::

    Net scan_en
     Total capacitance: 69.852-72.143
     Number of loads: 11468

The function mode holds ``scan_en`` at 0 by case analysis, so the port
buffering skips the input and ``repair_design`` leaves its net alone. The
slew of 16 ns reached the SRAM enable through the gate that ``scan_en``
shares with it.

Fix
---

``stitch.tcl`` now builds a tree for ``scan_en`` itself. The loads are put in
location order and grouped by eight, each group behind a buffer at its
centre, level by level (``sg13g2_buf_2``, then ``buf_4``, then ``buf_8``). On
this placement that gave 1,640 buffers in four levels and left three loads
on the port.

=================== ==========================
Figure              r07
=================== ==========================
Setup WNS, slow     -14.752 ns
Setup TNS, slow     -29.216 ns
Hold WNS            -0.524 ns slow, -0.212 ns fast (before the clock tree)
Placed cell area    1,905,397 um2 with macros, 55%
=================== ==========================
