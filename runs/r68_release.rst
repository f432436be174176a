r68: release run of release 1.8's views
========================================

A clean clone of commit 567904e, with ``build`` linked to an empty folder,
ran ``make eco``, ``make status``, ``make spares`` and ``make held-synth
input-held input-held-netlist`` at the Makefile's default of seven threads,
18:41 to 21:43 by the machine's clock. These rebuilt release 1.3's to 1.6's
layouts. Commit 567904e differs from the release commit 8d31e72 only in the
hand-off scripts, so the clone was then moved to 8d31e72, with no other
change in it (``git status`` empty), and ran::

    == handoff rc=0 397 s
    == handoff-check rc=0 226 s
    == handoff-compare rc=0 12 s
    == handoff-check-selftest rc=0 140 s
    == chip-trial rc=0 4 s

The input-held layout's ``6_final.def`` is byte for byte the one of r67,
whose timing group gave r66's margins. Every view equals r67's but for the
date line of the two parasitic files.

Lines
-----

::

    PASS liberty_signoff_slow: model/sign-off within 5 ps: mat_valid cell_rise 3.244/3.244, mat_valid cell_fall 3.201/3.201, snap_data[0] rise_constraint -1.150/-1.150, snap_data[0] fall_constraint -1.138/-1.138
    PASS liberty_signoff_fast: model/sign-off within 5 ps: mat_valid cell_rise 1.242/1.241, mat_valid cell_fall 1.225/1.224, snap_data[0] rise_constraint 0.693/0.693, snap_data[0] fall_constraint 0.705/0.705
    46 passed, 0 failed
    PASS flinders_cov_func.sdc: reads back without warning or error
    PASS flinders_cov_shift.sdc: reads back without warning or error
    PASS flinders_cov.lef equals release 1.3's but for its antenna statements
    PASS flinders_cov_pins.csv equals release 1.3's
    PASS liberty_signoff_slow: the check fails on flinders_cov_slow.lib
    20 passed, 0 failed
    Chip trial of build/handoff/flinders_cov.lef: 4 s, log in build/chip_trial/chip_trial.log

The largest difference between a model and the sign-off's timing is
1.1 ps, on the fast model's ``clk`` to ``mat_valid`` rise. The chip trial
passed all 11 items, as in r66. A CI trial of 8d31e72 (``.ci/run`` in a
clean clone, empty ``HOME``) passed in 889 s.

Not run
-------

No sign-off configuration ran in r68, since no layout, configuration or
record changes. The command's timing group ran on r67's identical layout.
