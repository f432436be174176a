r09: chains removed after repair on the tree, global route overflows
====================================================================

This run repeated the clock tree of r08 on the same placement, with the local
chains of repair buffers taken out between setup and hold repair.

Clock tree and repair
---------------------

The tree is the one of r08, with the arrivals listed there. Setup repair
again strung chains of ``rebuffer`` cells, and 200 of them were removed.
Setup fell back to its value before repair, and hold was met at both
corners::

    Buffers in local chains: 200
    [INFO RSZ-0026] Removed 226 buffers.
    [INFO RSZ-0032] Inserted 1537 hold buffers.
    slow setup WNS -2.034 TNS -62.061 hold WNS 0.048 TNS 0.000
    fast setup WNS 2.073 TNS 0.000 hold WNS 0.015 TNS 0.000

The failing endpoints are the sums of bank 1 (``u_bank1.sum_imag``), whose
gated branch is three levels deeper than the other banks' (path depth 8 to
9 against 5 to 6). Their launch and capture clocks differ by about 0.25 ns,
and repair found no move that held once the chains were gone.

Global route
------------

Global routing did not clear its overflow in 30 iterations. About 250 tiles
stayed over, nearly all of them in one column at x = 1886 to 1894 um, y =
446 to 533 um, beside the bank 1 SRAM on the west side of the bank column.
There a single clock net with the tree's non-default rule used 300 tracks
of 2::

    violation type: Vertical congestion
        srcs: net:clknet_1_1_1_u_readout.section\[0\].word\[12\].u_gate.gated_clk
        comment: capacity:2 usage:300 overflow:298
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_u_readout.section\[1\].word\[3\].u_gate.gated_clk

The router then took the rule off congested clock nets and started another
round of iterations. After 20 of them the column was clear, and 141 tiles
were left over by at most 4 tracks (181 in all), spread over the core.

What failed and what was not checked
------------------------------------

Setup is 2 ns short at the slow corner after the tree. The skew of the bank 1
branch needs to come out of the tree itself (a shallower gated branch, or
the registers of the bank's accumulate loop on one leaf level), rather than
from repair. The clock nets' non-default rule should be dropped for the
tree (``-apply_ndr none``) where it blocks the column beside the SRAMs.
Detailed routing, antenna repair, fill and the layout stream were not
reached.

=================== ================= ================
Figure              r08               r09
=================== ================= ================
Setup WNS, slow     -7.534 ns         -2.034 ns
Setup TNS, slow     -94.296 ns        -62.061 ns
Setup WNS, fast     +1.025 ns         +2.073 ns
Hold WNS, slow      +0.048 ns         +0.048 ns
Hold WNS, fast      +0.023 ns         +0.015 ns
Hold buffers        1,537             1,537
Global route        not run           overflow
=================== ================= ================
