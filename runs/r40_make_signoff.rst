r40: make signoff of the revised design, stopped in the sign-off run
=====================================================================

This run is ``make signoff`` at eight threads on a clean clone of commit
760f223, the revised bank pipeline with every bank register left to the
placer, shared ties named apart from their nets, and buffered scan outputs.
Its databases repeat r39's to the last digit up to detailed routing (the
same slack after placement, the tree and global routing, and the same 11
failing endpoints in the sign-off command's timing run before the ECO).

Ties and parasitics
-------------------

The renamed tie nets cured the extraction fault of r39. Three nets remain
without parasitics, each again named as an instance, this time the buffer
that stitching puts at a scan output::

    parasitics slow_1p08V_125C fail 3 of 72501 loaded nets have no or partial
    parasitics (unrouted or open?): scan_out_buffer_5, scan_out_buffer_3,
    scan_out_buffer_1

The extraction writes a net's nodes as ``NET:N``, which the reader takes for
pin ``N`` of instance ``NET`` when such an instance exists. The fix is to
name those nets apart from their buffers at stitching, as was done for the
ties.

ECO
---

The ECO repairs by sizing and pin swaps on the command's parasitics. One
resize took the scaler's weight select from -0.608 to -0.329 ns, and the
rest of the run stayed on the lanes' first multiplier stage::

    ECO before slow setup WNS -0.608 TNS -1.864 hold WNS 0.085 TNS 0.000
    [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    ECO after slow setup WNS -0.199 TNS -0.199 hold WNS 0.075 TNS 0.000

The last line is the flow's own extraction of the ECO's layout. The worst
path that sizing could not repair runs from a snapshot element register
through a 12 x 7 partial product of lane 0 (``imag_imag_low``), about 25
gate levels of xor, and-or and nor cells, with no long wire on it. Its
cause is the multiplier's structure, not placement.

Correlation
-----------

The table gives the worst setup slack at slow as the flow and the sign-off
command read it.

======================================  =========
Stage and extraction                    WNS (ns)
======================================  =========
Flow, global route, after repair        -0.675
Flow, routed, own extraction            -0.161
Sign-off command, routed                -0.608
Flow, after the ECO, own extraction     -0.199
Sign-off command, after the ECO         not run
======================================  =========

Stop
----

The run was stopped in the sign-off command's whole run, after its timing
checks had printed (setup at slow in ``func`` failing, 13 of 19 electrical
items passing, 0 of 3 parasitics items passing), to free the cores for the next run.
Run r41, the same design with design repair margins, had by then read no
capacitance or slew miss before its ECO. No figure of the ECO's layout from
the sign-off command was kept.
