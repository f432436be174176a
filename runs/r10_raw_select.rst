r10: raw-buffer select and accumulate loop after the tree, 12 overflows
=======================================================================

This run took commit 234371f, with ``flow/stitch.tcl`` of 0165baf, from
synthesis through global routing. It had the prefix adder in the bank loop,
the table reset, the clock tree without a wider rule and chains that end on
registers with a reset.

Stitching
---------

The first attempt stopped at stitching. The stripe of chain 5 lies over the
matrix store, whose data registers have no reset, and held none that could
end the chain::

    [ERROR FLW-0932] no register with a reset to end a chain of 1534

Such a chain now borrows the nearest register with a reset from another core
chain, and the second attempt ended chain 5 on
``u_accumulation.u_buffer.data_q[8]`` from chain 6.

Placement and clock tree
------------------------

Setup repair after detailed placement took 8 seconds and left a worst slack
of +0.01 ns with ideal clocks. The clock tree took 3 minutes, against 28 in
r09, and hold repair inserted 1,516 buffers::

    slow setup WNS -0.808 TNS -11.999 hold WNS 0.054 TNS 0.000
    fast setup WNS 2.030 TNS 0.000 hold WNS 0.049 TNS 0.000

Of the 154 failing endpoints, the worst 25 are the scaler's operand register.
Their paths start at the weight table's capture register, decode the bank
and slot, and select one of 48 raw-buffer words of 64 bits, which lie in
three sections beside the bank column::

    u_readout.weight_rdata[17]/CLK   2.954  (clock arrival)
    ... decode, buffers, a22oi/nand4/nor4 select tree ...
    u_readout.u_scaler.operand[56]/D 10.323
    slack (VIOLATED)                 -0.808

The next are bank 2's sums (-0.27 ns). Their 25-bit add is about 25 gates
deep again after the mapper, so the prefix network written in the RTL did not
survive a target of 5 ns, and the launch and capture clocks of the loop differ
by 0.375 ns (0.226 ns of it taken back as reconvergence pessimism).

Global route
------------

Global routing ran its 30 extra iterations and ended with 12 overflows, one
track each, all between x = 1685 and 1822 um and y = 547 and 684 um, at the
west mouth of bank 1, where the three raw-buffer sections send their words to
the select::

    Total          2235089        678285           30.35%             2 /  1 / 12
    [ERROR GRT-0116] Global routing finished with congestion.

Fix
---

Both the worst path and the overflow come from the one select of 48 words.
Each section now selects its word by slot and registers it beside itself,
and the scaler picks one of three words a cycle later (commit 0cb9fef), so
only 192 bits cross to the scaler. The mapper's target went from 5 ns to
4.5 ns for the accumulate loop (commit 03c5fd8). Detailed routing was not
started.

=================== ================ ================
Figure              r09              r10
=================== ================ ================
Setup WNS, slow     -2.034 ns        -0.808 ns
Setup TNS, slow     -62.061 ns       -11.999 ns
Hold WNS, slow      +0.048 ns        +0.054 ns
Hold WNS, fast      +0.015 ns        +0.049 ns
Hold buffers        1,537            1,516
Clock tree stage    28 min           3 min
Global route        stopped          12 overflows
=================== ================ ================
