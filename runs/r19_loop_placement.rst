r19: bank loops placed by script, not adopted
=============================================

This trial took the global placement of run r18 and moved each bank's loop
(its 246 sum, delay, select and product registers and the 909 to 949 gates
in the fan-in of the sums) into a box of 60% density at the middle of the
channel, before detailed placement. Run r15 had shown that a placement region
for the loop makes global placement diverge.

Three arrangements were tried, each judged by detailed placement and design
repair alone, against the same steps on r18's own placement:

============================================ ====================
Arrangement                                  Worst setup, slow
============================================ ====================
r18's own placement                          -0.65 ns
Spread compressed into the box               -12.81 ns
Gates at the mean place of the bits they     -26.69 ns
feed
The same, cells in rows by bit order, other  -8.77 ns
cells moved out of the box
============================================ ====================

In every arrangement the adder's gates still drove nets of 40 to 60 fF, about
200 um of wire, between ends of the box, and detailed placement moved cells
up to 338 um. A placement that follows the bits does not suit an adder whose
carry and saturation reach every bit. The script was dropped, and run r20
took up the loop's depth instead.
