r29: saturation applied as the accumulator is read
===================================================

After global routing in r28 the worst bank path still ended in the
saturation select, which takes the adder's carry to all 32 result bits::

    0.40  8.76 ^ u_bank1/place23735/X (sg13g2_buf_2)    fanout 6
    ...
    0.28  9.98 v u_bank1/place23608/X (sg13g2_buf_8)    fanout 8
    0.29 10.27 v u_bank1/place23604/X (sg13g2_buf_2)    fanout 8

From the carry to the register this was 1.6 ns of the loop.

Change
------

The trial branch, on top of r28's, keeps the wrapped 32-bit total in the accumulator with two
overflow flags, and forms the saturated sum as the accumulator is read: for
the next add, for ``W1``, for port B and for the raw buffer. Each group of
eight bits reads its own copy of the flags. The bench passed all six runs on
the RTL, saturation included. The run was ``make signoff`` from a clean
checkout at eight threads. Its ECO stage had the read-pin buffers of run e02
and was stopped, so the figures below are those of the timing run on the
routed database that ``make signoff`` makes for the ECO.

Result
------

==================================== ============ ============ ============
Figure                               r22          r28          r29
==================================== ============ ============ ============
Setup after hold repair, tree        -0.144 ns    -0.715 ns    -0.402 ns
Setup after global route (flow)      not kept     -0.86 ns     -0.85 ns
Worst path after global route        bank loop    bank loop    lane 1
Setup at sign-off, func, slow        -1.050 ns    -3.068 ns    -2.528 ns
Failing endpoints, TNS               173, -75.26  134, -145.2  76, -60.73
Hold at sign-off, fast               -0.027 ns    -0.081 ns    -0.086 ns
==================================== ============ ============ ============

After global routing the loop no longer led: the worst path was lane 1's
second product stage (``imag_real_low[1]`` to ``out_imag[23]``), about 30
gates deep, which the mapper had traded down in the flat netlist as it had
the banks' adders. At sign-off the bank loop led again, through single-drive
gates on nets of 130 to 150 fF::

    0.9057  4.7745 ^ u_bank1/fanout32768/X (sg13g2_buf_1)   137 fF
    1.5495  6.3240 v u_bank1/_1436_/Y (sg13g2_nand2_1)      142 fF
    1.4115  7.7355 ^ u_bank1/_1438_/Y (sg13g2_nand2_1)      132 fF

The flow's own extraction of the routed database gave -1.91 ns on the same
path, so most of the loss lies between the estimate after global routing and
the routed wires, not in the sign-off extraction. Run r30 maps the lanes on
their own and repairs setup again after hold repair. Run r31 also takes the
macro-input buffers of r28 out again.
