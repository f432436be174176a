r17: chains that end on status counter bits
===========================================

The four-state check (``make four-state``) on the clock tree of r16 found
``scan_out`` unknown after reset on four chains, and every other control
output known::

     109.20 ns scan_out = 00xxx00x
    FAIL scan_out: X or Z in 100 of 100 samples

Those chains ended on registers that have a reset but take datapath data at
their first edge (the lane products, the schedule word capture), which is
unknown after reset. Each core chain now ends on the nearest free bit of the
status counters (``u_control.snapshots``, ``u_control.matrices``), which count
only known events (commit 34771f2). This run repeated r16's flow from global
placement to detailed placement with that stitching, at 12 threads, so its
placement is not r16's::

    Scan chain 0 ends on u_control.matrices\[15\]$_DFFE_PN0P_ from chain 2
    ...
    Scan chain 7: 667 registers, u_ring_reset.stage1$_DFF_PN0_ to u_ring.ring\[134\]$_DFFE_PN0P_

On its netlist both project checks passed::

    PASS scan_out: known in all 100 samples
    8 passed, 0 failed
    PASS all 11724 scan flops lie on the chains
    9 passed, 0 failed

The run went no further than detailed placement, and its timing was not kept.
