r23: stopped at stitching
=========================

This run started from synthesis with the command's parasitic scaling, a hold
margin of 0.08 ns and a buffer at each ``scan_out`` port, from synthesis. It
stopped at the end of global placement, while the first chain was stitched::

    Scan chain 0: 1585 registers, ... to u_control.matrices\[13\]$_DFFE_PN0P_
    [CRITICAL ORD-2008] unknown master term type

``stitch.tcl`` removed the tie's net before the port joined the buffer's new
net, and removing a net also removes its block terminals. The port now joins
the new net first, and a run of the hook on r22's placement
stitched all eight chains with a buffer at each port. Run r24 repeated this
one with that fix.
