r30: product lanes mapped on their own, setup repaired after hold
==================================================================

Run r29 left lane 1's second product stage as the worst path after global
routing (-0.85 ns), a path of about 30 gates that the mapper had traded down
in the flat netlist, and hold repair with its legalization had cost 0.3 to
0.7 ns of setup at the tree in r28 and r29.

Change
------

On the trial branch, on top of r29's RTL: each product lane is kept as a module
through synthesis, as the banks are, and ``flow/cts.tcl`` repairs setup once
more after hold repair and legalization. The run was ``make signoff`` from a
clean checkout at eight threads. Its ECO stage stopped in global routing
(GRT-0232, see e05), so the sign-off figures below are those of the timing
run on the routed database that ``make signoff`` makes for the ECO.

Result
------

==================================== ============ ============ ============
Figure                               r22          r29          r30
==================================== ============ ============ ============
Setup after the tree, both repairs   -0.144 ns    -0.402 ns    -0.127 ns
Setup after global route (flow)      not kept     -0.85 ns     -0.13 ns
TNS after global route (flow)        not kept     -18.57 ns    -0.38 ns
Setup, flow's final extraction       -0.44 ns     -1.91 ns     -0.86 ns
Setup at sign-off, func, slow        -1.050 ns    -2.528 ns    -1.405 ns
Failing endpoints, TNS               173, -75.26  76, -60.73   157, -64.13
Hold at sign-off, slow / fast        +0.004 /     -0.063 /     -0.092 /
                                     -0.027 ns    -0.086 ns    -0.057 ns
==================================== ============ ============ ============

Both changes did what they were for: the lanes left the worst paths, and
the flow closed setup to -0.13 ns after global routing. At sign-off the bank
loop still misses by 1.4 ns, on the same kind of wire as in r28 and r29::

    1.0146  4.8788 v u_bank0/place26122/X (sg13g2_buf_1)   220 fF
    1.2379  6.1167 ^ u_bank0/_1726_/Y (sg13g2_a22oi_1)      68 fF
    1.4669  7.5837 v u_bank0/_1727_/Y (sg13g2_nand2_1)     133 fF

Between the flow's estimate after global routing and the sign-off command
the loop loses 1.3 ns here, and 0.9 ns of it already shows in the flow's own
extraction of the routed database. The estimate after global routing is
therefore too light for the bank channels, and repair there does not see
these nets. Hold at sign-off misses on the snapshot buffer's scan inputs
(SCD) at every corner, by up to 0.092 ns, which the flow's hold margin of
0.05 ns does not cover.
