r46: release run of release 1.2, power
======================================

This run is the release run of release 1.2. A clean clone of commit
6818fd4, with ``build`` linked to an empty folder, ran ``make signoff`` at
the Makefile's default of seven threads in one go (about 2 h). The commit
carries four changes made for the workload's power, with the clock,
throughput and every target of the specification unchanged:

* The clock tree's buffers are sized by load (run p01): ``sg13g2_buf_16``
  at the root and upper levels, ``sg13g2_buf_8`` below, ``sg13g2_buf_4`` at
  the leaves, with repeaters 150 um apart.
* The raw-buffer bus from each bank's ``W1`` register is held at zero in
  every cycle without a forward. It fed the data pins of all 3,072
  raw-buffer registers, which cost 8.7 mW in r45 while their clocks were
  off.
* The scaler's hole mask, stages 1 to 8 and multipliers (781 registers),
  and the raw-buffer read registers (192), sit behind clock gates that are
  open from the scaler's start until its pipeline has drained.
* The applied configuration and context, the last-access register and the
  status holding register (320 registers) sit behind gates on their load
  conditions.

The specification's sections 3.4 to 3.6 and 6.2 give the changes, and
review findings DR-34 to DR-40 the review of the changed sections. The
sign-off configuration gains the goal ``power_mw`` at most 146.0, 10%
below release 1.1.

Verdicts
--------

The whole run of ``make signoff``::

    SIGNOFF FAIL flinders_cov (not signed off): 29 passed; failed: mutants, record
    error run: the bench did not start: prlimit: failed to execute
    .../mutants/bench0/test=bank_spacing.sh: Text file busy
    fail power_mw: 120.2, recorded as 162.29 (within 3.25)

``record`` failed as expected, because the power and the areas moved from
release 1.1's figures in ``runs/signoff.csv``. The mutant check did not
start its bench: the command wrote a script and ran it while the file was
still held open. The same check passed on the same RTL in a CI run of the
working tree (96.7% and 90.0%) and in the two runs below, so it is taken as
a fault of that one start and not of the design. The project's checks
passed: scan shift through 8 chains of 12,549 flip-flops, four-state and
table reset.

In the same checkout, ``signoff run --record`` renewed
``runs/signoff.csv`` and gave::

    SIGNOFF PASS flinders_cov: 30 passed; not applicable: frozen, levels, faults, record

and ``signoff run --release`` then gave::

    SIGNOFF PASS flinders_cov: 31 passed; not applicable: frozen, levels, faults

with ``goals`` passing on ``power_mw`` at 120.2 mW against at most 146.0.

Power
-----

The sign-off power check reads the bench's sustained workload at typical.
The flow's figures are from ``make power-report`` on the stage's database,
with the activity of this run's power check.

=============================  ==========  ==========  ==========  ===========
Group (mW)                     r45         r46 flow,   r46         Change
                               sign-off    clock tree  sign-off
=============================  ==========  ==========  ==========  ===========
Clock network                  43.4        18.0        17.9        -25.5
Sequential                     49.9        34.6        34.7        -15.2
Combinational                  20.2        18.9        18.8        -1.4
SRAM macros                    48.8        48.7        48.8        0.0
Total                          162.3       120.1       120.2       -42.1
=============================  ==========  ==========  ==========  ===========

Both report scripts were seen to fail on an empty activity file:
``scripts/power_report.tcl`` names every clock root without activity and
exits with an error, and ``scripts/gate_shares.py`` stops on the missing
``clk`` port.

At placement the clock is ideal and the clock net is one net of 12,000
loads, so the flow's figure there (183 mW) does not compare with the
others. The sequential power falls by 15.2 mW, about 8.7 mW of it in the
raw-buffer words and most of the rest in the scaler and control registers
now behind gates. The macros' power is unchanged: every enable is
qualified as specification section 3.6 gives it, and no access was found
whose data go unused.

Clock tree
----------

============================  ===============  ===============
Figure                        r45              r46
============================  ===============  ===============
``sg13g2_buf_16``             4,625            1,037
``sg13g2_buf_8``              109              1,779
``sg13g2_buf_4``              0                1,284
Balance inverters             393              414
Clock tree area               215,681 um2      110,967 um2
Clock gates                   103              110
Registers, slow, mean         2.765 ns         3.256 ns
Register spread, slow         0.628 ns         0.842 ns
Port register spread          0.593 ns         0.528 ns
Clock slew at typical         87.4 ps          144.1 ps
============================  ===============  ===============

Arrivals and spreads at slow are the sign-off command's (mean, port
spread) and ``make clock-report``'s on placement parasitics (spread). The
clock report of r46, as least, mean and greatest in ns::

    core_clk  fast   reg all           11882    1.341    1.536    1.713    0.371   +0.000
    core_clk  fast   reg bank loop       384    1.406    1.451    1.488    0.082   -0.085
    core_clk  fast   reg port            412    1.381    1.463    1.650    0.269   -0.074
    core_clk  fast   SRAM all             14    1.116    1.139    1.186    0.070   -0.397
    core_clk  slow   reg all           11882    3.023    3.505    3.865    0.842   +0.000
    core_clk  slow   reg bank loop       384    3.173    3.302    3.416    0.243   -0.203
    core_clk  slow   reg port            412    3.221    3.420    3.730    0.508   -0.085
    core_clk  slow   SRAM all             14    2.455    2.506    2.577    0.122   -1.000

By level from ``clk`` (``make clock-report``, a gate counting as a level),
the cells of the tree of r46 lie at levels 1 to 26, against 1 to 22 in
r45, and its gates at levels 7 to 22. The smaller buffers add levels, and
the registers' mean arrival at slow is 0.49 ns later.

The clock slew at typical, 144.1 ps against the limit of 150 ps, is the
figure with the least room left. The smaller leaf buffers set it.

Correlation
-----------

=====================================  ===========  ==========
Stage, setup at slow, func             r45 (ns)     r46 (ns)
=====================================  ===========  ==========
Flow, global route, after repair       -0.171       -0.018
Flow, after routing, own extraction    -0.19        +0.32
Sign-off, routed database              -0.290       +0.147
ECO, predicted                         +0.361       +0.342
Sign-off, ECO's layout                 +0.109       +0.166
=====================================  ===========  ==========

Figures
-------

=================================  ===========================  ===========================
Figure at sign-off                 r45                          r46
=================================  ===========================  ===========================
Setup, func, slow / typ / fast     +0.109 / +1.696 / +2.446 ns  +0.166 / +1.666 / +2.397 ns
Hold, func, slow / typ / fast      +0.105 / +0.092 / +0.048 ns  +0.246 / +0.138 / +0.056 ns
Setup, shift, slow                 +1.104 ns                    +1.433 ns
Hold, shift, fast                  +0.048 ns                    +0.007 ns
Synthesized cells, registers       51,167, 12,550               51,591, 12,549
Placed cells, cell area            72,491, 1,572,840 um2        72,838, 1,474,336 um2
Utilization                        63.7%                        61.0%
Wire length                        4,959,467 um                 4,611,342 um
Power, workload                    162.3 mW                     120.2 mW
IR drop                            0.16% (1.89 mV)              0.09% (1.08 mV)
Coverage, lines and branches       99.81%, 99.35%               99.81%, 98.39%
Mutants, all and control           100.0%, 90.0%                96.7%, 90.0%
=================================  ===========================  ===========================

Hold in shift mode at the fast corner, +0.007 ns, has the least margin of
the timing figures. It is the removal check of ``rst_n`` at the core reset
synchronizer's first stage. The worst path of each mode and corner is in
``r46_paths.rst``.

Survivors 31, 102 and 108 remain. Survivor 31 holds the schedule table's
read enable on in every cycle, which reads words that no stage uses: it
changes the macro's power, not its outputs, so the bench cannot see it.
Survivors 102 and 108 are those of release 1.1.

Not done: the weakest buffers are not yet kept off long nets by a flow
setting (the worst path of r45 passed two ``sg13g2_buf_1`` on long nets).
Not run: the kit's extra DRC rules, the density check and the stricter
antenna deck.
