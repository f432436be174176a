r20: each bank mapped on its own
================================

Runs r16 and r18 missed setup by about 1 ns after the clock tree on the
bank's accumulate loop. Timed without wires, the loop took 7.85 ns in the
synthesized netlist of r18, against 3.81 ns when the bank was synthesized
alone. In the whole design, ABC's delay goal is set by the design's deepest
paths, so it traded the loop's 25-bit add down to a ripple::

    a22oi a21oi nor2 o21ai a221oi o21ai o21ai a21oi a21o a21oi o21ai
    a221oi o21ai and3 a221oi nor2 nand4 o21ai ...

Change
------

Each bank's module is kept through synthesis (``SYNTH_KEEP_MODULES``), so
ABC maps it on its own. The bank's cells are then named after the module's
instance path with a slash. The kept banks add 527 cells (0.65% of the cell
area); the outline stays at its RTL-freeze size.

============================ ============= =============
Figure                       r18           r20
============================ ============= =============
Loop, unplaced, no wires     7.85 ns       3.81 ns
Setup after placement        -0.20 ns      -0.04 ns
Setup after the clock tree   -1.088 ns     -0.144 ns
TNS after the clock tree     -67.35 ns     -2.36 ns
Hold after the tree, fast    +0.047 ns     +0.043 ns
Global route overflow        0             60
============================ ============= =============

What failed
-----------

Global routing left 60 overflows of one track, at the bank channels' west
mouths on Metal5 and Metal3 and in bank 0's channel. Each incremental global
route then ran its 50 congestion passes again, and the one after design
repair had not ended after 50 minutes, so the run was stopped. Run r21 took
up the overflow.
