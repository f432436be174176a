r48: product lanes as carry-save arrays
=======================================

After the drive rule and the chain cut (run p05), every one of the 30 worst
endpoints at global routing lay in a product lane. Each lane stage passed
about 28 cells and 6.4 ns of cell delay at slow, because synthesis gave each
of the eight 12 x 6 multipliers its own final adder and added the four
products of each part in a chain of adders. Neither lane boxes (p04) nor
stronger placement weights (p06) recovered it.

Change
------

Commit d34d5da forms each part of ``a * conj(b)`` as one array of 24 partial
product rows and a constant row, reduces it by a tree of full adders to a
sum and a carry vector in stage 1, and adds the two in stage 2
(specification section 6.4). Ports, reset values and latency are unchanged.

The new lane was compared with the earlier one in a standalone Verilator
bench, cycle by cycle over 75 M cycles: every one of the four products with
one factor over all 2^24 values and the other random, 144,400 corner
combinations (factor halves at -2048, -1, 0, 1, 2047 and the limits of the
bit-6 split), and 8 M random vectors with 74 asynchronous resets in mid
stream. None differed, and a bench with one constant bit flipped failed on
its second cycle. That bench was not kept. The committed bench passed all
nine runs, the two-lane bench its run, and the sign-off command's function
checks (lock, design, bench, coverage and mutants) passed on the new RTL,
with survivors 102 and 108 of release 1.2 left and survivor 31 no longer
drawn.

Synthesized alone with the flow's script, the lane's stages take 19 and 17
cells (3.19 and 3.06 ns unplaced) against 23 and 22 (4.23 and 4.42 ns),
and the lane 26% less area. A lane holds 175 registers, 53 fewer.

Result
------

The run was one ``make signoff`` of commit d34d5da from a clean checkout at
seven threads. It stopped in the clock tree stage::

    SRAM tap bank2    trial 0 from clkbuf_leaf_21_clk    1.520 ns  965 um, at the pins 2.090 ns
    SRAM tap bank2    trial 1 from clkbuf_leaf_22_clk    1.590 ns  740 um, at the pins 2.058 ns
    SRAM tap bank2    trial 2 from delaybuf_29_core_clk  1.639 ns  963 um, at the pins 2.180 ns
    SRAM tap bank2    trial 3 from delaybuf_48_core_clk  1.707 ns  727 um, at the pins 2.145 ns
    SRAM tap bank2    at 2.058 ns, +0.337 ns from the target
    [ERROR FLW-0914] SRAM tap bank2 is more than 0.25 ns from its target

The registers' mean arrival at slow fell to 2.720 ns, so the taps' target
was 1.720 ns, and no buffer of the ungated tree within 1,000 um of bank 2's
clock pins was early enough. The figures up to that point:

==========================================  ==============  ==============
Figure (flow, slow)                         r47             r48
==========================================  ==============  ==============
Setup after placement repair                -0.01 ns        +0.42 ns
TNS after placement repair                  -0.01 ns        0
Cell area after placement, with macros      2,038,525 um2   1,983,661 um2
Drive-1 cells on nets over 100 um, after    1,771           1,735
the rule at placement
Registers' mean clock arrival               2.852 ns        2.720 ns
==========================================  ==============  ==============

Fix
---

The carry-save lanes are kept. The taps may now reach 1,600 um, driven at
the tree by an ``sg13g2_buf_16``, in up to six trials (commit e6cd867). Run
r47, of the earlier lanes, also showed that clock repeaters 300 um apart
give the roots of 39 small gated trees 16 loads, so they stand 200 um apart
(commit 2976b58). Run r49 carries both.
