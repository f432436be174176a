r15: loop regions, global placement diverged
============================================

This run took commit 9a41644: the netlist of r13, with each bank's sum,
delay, select and product registers (246 a bank) held in an inclusive region
of 330 x 110 um at the middle of its channel, and the lower routing derates
of the channel mouths. Run r14 had the regions alone and was stopped during
global placement to make way for this one.

Result
------

The regions were made as intended::

    Bank 0 loop: 246 registers in 1891.3 941.2 2221.3 1051.2
    Bank 1 loop: 246 registers in 1891.3 547.2 2221.3 657.2
    Bank 2 loop: 246 registers in 1891.3 153.3 2221.3 263.3

Global placement then stopped after 22 seconds::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

Fix
---

No setting of the placer was tried against it in the time left, and the
regions were taken out again (commit b204a59), so the loops' spread over the
channel stays open. Run r16 repeated this one from the floorplan without
them.
