r08: first clock tree, a chain of repair buffers spread
=======================================================

This run placed the stitched design with the tree for ``scan_en`` and went on
to the clock tree. Setup at placement was back where r06 left it, and the
scan enable had no slew or load violation left.

Placement
---------

::

    slow  setup WNS   -0.002  TNS     -0.002  hold WNS   -0.526  TNS    -33.749
    fast  setup WNS    2.294  TNS      0.000  hold WNS   -0.214  TNS    -13.755
    Scan enable tree: 1640 buffers in 4 levels

Clock tree
----------

The tree builder put the 14 SRAM clock pins and the 103 clock gates on one
tree from ``clk`` and the 2,813 free registers on another, and balanced the
two with 101 delay buffers. It used ``sg13g2_buf_16`` throughout, and the cell
area rose from 1,921,394 um2 (55%) to 2,114,949 um2 (61%)::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 3100
    [INFO CTS-0102]  Path depth 14 - 15
    [INFO CTS-0098] Clock net "u_accumulation.u_bank1.bank_clk"
    [INFO CTS-0102]  Path depth 8 - 9
    [INFO CTS-0037] Total number of delay buffers: 104

The clock arrival at the sinks, on placement parasitics, is listed below.
At the slow corner the SRAMs are clocked 0.013 ns before the registers'
mean, and their latest pin 0.26 ns before the latest register.

======== ====== ========== ====== ========= ========= ========= =========
Clock    Corner Sinks      Count  Min (ns)  Mean (ns) Max (ns)  Spread
======== ====== ========== ====== ========= ========= ========= =========
core_clk slow   SRAMs      14     2.775     2.870     2.971     0.195
core_clk slow   port regs  412    2.757     2.809     2.949     0.192
core_clk slow   registers  10,735 2.652     2.883     3.229     0.577
core_clk fast   SRAMs      14     1.422     1.466     1.494     0.072
core_clk fast   port regs  412    1.359     1.404     1.529     0.171
core_clk fast   registers  10,735 1.315     1.471     1.743     0.428
ring_clk slow   port regs  338    1.486     1.619     1.676     0.190
ring_clk slow   registers  622    1.486     1.685     1.785     0.299
ring_clk fast   registers  622    0.738     0.853     0.934     0.196
======== ====== ========== ====== ========= ========= ========= =========

Repair on the built tree
------------------------

Setup opened at -2.048 ns on the sums of bank 1, whose gated branch is three
levels deeper than the others. Setup repair reached -0.251 ns. Hold repair
then fixed 1,650 endpoints with 1,537 buffers, and legalization moved cells
by up to 170 um::

    [INFO RSZ-0032] Inserted 1537 hold buffers.
    max displacement          170.3 u
    slow setup WNS -7.534 TNS -94.296 hold WNS 0.048 TNS 0.000
    fast setup WNS 1.025 TNS 0.000 hold WNS 0.023 TNS 0.000

Cause
-----

The worst path, ``u_bank1.source[0]`` to ``u_bank1.sum_imag[3]``, runs
through 47 ``rebuffer`` cells of ``sg13g2_buf_1`` in a row. Setup repair had
strung them in one spot. Once legalization had spread them, each drove about
0.05 pF at 0.4 ns::

     1    0.051    0.329    0.448    6.371 ^ rebuffer29085/X (sg13g2_buf_1)
     1    0.046    0.298    0.413   15.401 ^ rebuffer29046/X (sg13g2_buf_1)
                   0.283    0.002   17.148 ^ u_accumulation.u_bank1.sum_imag[3]$_DFF_PN0_/D
                                    -7.534   slack (VIOLATED)

Fix
---

``cts.tcl`` now repairs setup, removes local chains of repair buffers by the
rule of r05 (``flow/chains.tcl``), and only then repairs hold and legalizes.

What was not checked
--------------------

``make clock-report`` failed at first because ``all_fanout`` does not exist
in OpenROAD; the port registers are now found from the timing paths to and
from the ports. Global routing was not run on this tree.
