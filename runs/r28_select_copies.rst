r28: source select in copies, macro inputs on their own nets
=============================================================

Sign-off of r22 put two things on the worst bank loop path that did not
belong there::

    0.5585  3.6606 ^ u_bank1/source[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1.0378  4.6984 ^ u_bank1/fanout32527/X (sg13g2_buf_1)     190 fF
    0.5389  5.2372 ^ u_bank1/place27726/X (sg13g2_buf_8)
    ...
    0.6770  4.0710 v hold33097/X (sg13g2_dlygate4sd3_1)       on sum_real[8]

One source select register drove all 64 AND-OR gates of the bank through
four buffers (2.1 ns), and hold repair had padded the whole net of a sum bit
for its write-data pin, so that the loop also passed the delay cell
(0.68 ns).

Change
------

A trial branch, not landed, registers the one-hot source select once for
every eight sum bits (``select_copy``), kept apart in synthesis by a keep
attribute on the register cells, and gives each macro input whose driver
also feeds logic a buffer and a net of its own before hold repair (250
inputs). The run was ``make signoff`` from a clean checkout of that branch,
at eight threads.

Result
------

==================================== ============ ============
Figure                               r22          r28
==================================== ============ ============
Setup after setup repair, tree       not kept     +0.003 ns
Setup after hold repair, tree        -0.144 ns    -0.715 ns
Setup after global route (flow)      not kept     -0.86 ns
Global route overflow                0            0
Setup at sign-off, func, slow        -1.050 ns    -3.068 ns
Failing endpoints, TNS               173, -75.26  134, -145.2
Hold at sign-off, fast               -0.027 ns    -0.081 ns
DRC, LVS, antennas, IR drop          pass         pass
==================================== ============ ============

The select copies did take the buffer tree off the path (one ``buf_1``
remains), but the loop came out 2 ns worse::

    1.3147  7.5176 v u_bank1/_1121_/Y (sg13g2_nand2_1)  126 fF
    1.5802  9.0978 ^ u_bank1/_1123_/Y (sg13g2_nor2_1)    96 fF

``_1123_`` sits 390 um east of its driver and 314 um east of its only load.
Legalization after each repair moved cells by up to 130 to 200 um in every
run from r22 on, and the loop's single-drive gates, placed far from their
neighbours, then drive wires of 100 fF and more. The flow's estimate after
global routing read these nets at about half the capacitance that the
sign-off extraction gives, so its repair left them alone.

Hold repair and the legalization after it cost 0.72 ns of setup at the tree.
Run r29 took up the saturation that follows the adder, and run r30 the
setup lost to hold repair.

What failed
-----------

Hold at B_DIN[16] of bank 2 missed by 0.081 ns at fast, through the macro
input's new net. 25 pins over their slew limit (worst 3.42 ns at a clock
gate's GATE pin in the readout), 34 SRAM read-data pins over 64 fF and five
scan ports without a buffer failed the electrical check. The flow of r28
had no ECO stage in ``make signoff``.
