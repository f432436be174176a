r31: r30 without the macro-input buffers, not adopted
=====================================================

Runs r28 to r30 gave each macro input whose driver also feeds logic a buffer
of its own before hold repair, and all three lost 1.3 to 2.2 ns on the bank
loop between the estimate after global routing and sign-off. This run took
those buffers out again and kept everything else of r30 (source select in
copies, saturation as the accumulator is read, lanes mapped apart, setup
repaired after hold repair). It was ``make signoff`` from a clean checkout
of the trial branch at eight threads. Its ECO stage had the route of run e06
and was stopped, so the figures are those of the timing run on the routed
database.

Result
------

==================================== ============ ============ ============
Figure                               r22          r30          r31
==================================== ============ ============ ============
Setup after the tree, both repairs   -0.144 ns    -0.127 ns    0.000 ns
Setup after global route (flow)      not kept     -0.13 ns     -0.09 ns
Setup, flow's final extraction       -0.44 ns     -0.86 ns     -0.77 ns
Setup at sign-off, func, slow        -1.050 ns    -1.405 ns    -1.328 ns
Failing endpoints, TNS               173, -75.26  157, -64.13  147, -60.25
Hold at sign-off, worst corner       -0.027 ns    -0.092 ns    -0.114 ns
SRAM read pins over 64 fF            37           29           39
==================================== ============ ============ ============

The macro-input buffers were not the cause: without them the loop still
lost 1.2 ns after global routing, on the same start (``select_copy`` to
``limit_copy[0]`` of bank 0). The trial branch met setup in the flow at
every stage up to routing, and it still missed by more than r22 at
sign-off, with worse hold on the snapshot buffer's scan inputs. None of
r28 to r31 is adopted. The flow and RTL of record stay r22's, with the ECO
of run e01 added to ``make signoff``.

What is left
------------

The estimate after global routing reads the bank channels' nets at about
half of what the routed wires carry. Repair at global route therefore
passes nets of 130 to 220 fF driven by size-1 cells, which only the ECO on
the sign-off command's parasitics sees, and the ECO's sizing recovers about
0.2 ns. No run has yet measured how far the routed wires in the channels
depart from their global routes.
