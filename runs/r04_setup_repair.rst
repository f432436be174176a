r04: setup repair after detailed placement
==========================================

This run added ``repair_timing -setup`` after detailed placement
(``flow/place.tcl``), on placement parasitics. Synthesis and floorplan were
those of r03.

Result
------

Total negative slack halved, but the worst slack did not improve. Repair
could not mend the ``mat_ready`` path of r03::

    [INFO RSZ-0094] Found 76 endpoints with setup violations.
        final |  6 | 25 | 73 | 0 | 12 | +0.0% | -0.660 | -38.4 | -2.6 | 7 | u_control.matrices\[15\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

and after legalization the worst path was a bank loop that repair had made
worse, with 47 ``buf_1`` cells strung one after another on the select::

     2    0.009    0.066    0.333    1.769 ^ place24057/X (sg13g2_buf_4)
     1    0.006    0.055    0.151    2.458 ^ rebuffer29128/X (sg13g2_buf_1)
     1    0.008    0.062    0.130    2.588 ^ rebuffer29127/X (sg13g2_buf_1)
       ... 44 more rebuffer cells ...
     1    0.006    0.054    0.112    7.019 ^ rebuffer29085/X (sg13g2_buf_1)
                                        -0.787   slack (VIOLATED)

Cause
-----

The repair's buffering move gives up on such a side path after it has
inserted the chain, and leaves the chain in place.

Fix
---

Chains of ``rebuffer`` cells are removed after the repair. The first form of
that rule is recorded in ``r05_chain_removal.rst``.

=================== ============
Figure              r04
=================== ============
Routing overflow    1.31% of tiles (placer's estimate)
Setup WNS, slow     -0.787 ns
Setup TNS, slow     -3.729 ns
Hold WNS            -0.616 ns slow, -0.249 ns fast (before the clock tree)
=================== ============
