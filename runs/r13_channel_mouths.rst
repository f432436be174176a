r13: speed script, and overflow at the bank channels' mouths
============================================================

This run took commit e803c74 from synthesis to global routing: the frozen RTL,
the mapper's speed script and fill after routing.

Synthesis and clock tree
------------------------

The speed script gave 1,183,162 um2 of standard cells against 1,151,647 um2
with the area script (r11), 2.7% more, and the same cell count once the
mapper's buffers are taken out. After the tree, setup was worse than in r11::

    Buffers in local chains: 110
    [INFO RSZ-0032] Inserted 1610 hold buffers.
    slow setup WNS -0.779 TNS -41.596 hold WNS 0.054 TNS 0.000
    fast setup WNS 1.983 TNS 0.000 hold WNS 0.047 TNS 0.000

All but one of the failing endpoints were bank 2's sums. The loop's gates
were shallower than in r12, but its registers lay over 800 um of the channel
(sums at x = 1457 to 2271 um, the one-hot select at 1531 to 2117 um), so the
select went through three buffers and the carry crossed the channel.

Global route
------------

Global routing ended with 67 overflows after 30 iterations, 56 of them
horizontal on Metal5, all at x = 1720 to 1735 um, where signals enter the
bank channels between y = 511 and 1051 um::

    Metal5          866944        169757           19.58%             2 /  0 / 56
    Total          2314559        656485           28.36%             5 /  0 / 67
    [ERROR GRT-0116] Global routing finished with congestion.

Fix
---

Metal5 is the only horizontal layer over the macros. It is derated by 0.05
in place of 0.15, Metal3 by 0.40 in place of 0.50, and a few overflows left
after 50 iterations go on to the detailed router (commit 9a41644). The loop
registers were held in a region at the middle of each channel in run r14
(stopped for r15) and r15.

=================== ================ ================
Figure              r11              r13
=================== ================ ================
Cell area           1,151,647 um2    1,183,162 um2
Setup WNS, tree     -0.309 ns        -0.779 ns
Setup TNS, tree     -9.722 ns        -41.596 ns
Hold WNS, fast      +0.049 ns        +0.047 ns
Global route        0 overflows      67 overflows
=================== ================ ================
