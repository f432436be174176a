r49: candidate run of release 1.3
=================================

This run is the candidate of release 1.3. It carries the flow changes of
runs p05 and r47 (drive by net length, chains cut after every repair, the
shorter clock tree, hold repaired in mode ``shift``), the carry-save product
lanes of r48, and the fixes that r47 and r48 called for: clock repeaters
200 um apart, SRAM clock taps that reach 1,600 um, and an ECO that splits
clock nets over the fanout limit. It also carries the corrections of review
findings DR-41 and DR-42 to the chain cut and the drive rule.

The flow ran from a clean checkout of commit 98212b1 at seven threads,
through routing, the sign-off command's timing run on the routed database
and the ECO. The routed database showed two clock nets over the fanout
limit::

    fanout/func/slow_1p08V_125C fail 2 pins over; worst
    clkbuf_0_u_readout.section_read[0].read_clk/X 16 (at most 8)

so the ECO gained the split of such nets (commit 7bf4380), the checkout was
brought to that commit and the ECO was made again, which only that change
touches. ``signoff run --record`` then ran on the ECO's layout, with the
project's scan-shift, four-state and table-reset checks beside it.

Three earlier starts of this run were stopped. The first two were stopped
in synthesis to take the clock repeaters' spacing and the SRAM taps' reach.
The third stopped in the tree stage on ``[ERROR EST-0104] inconsistent
parasitics state``: ``insert_buffer`` fails once a setup repair has found
nothing to repair, so the drive rule now makes its buffers in the database. In the final checkout, a layout picture made by a second ``make``
while the ECO's stream was still being written rebuilt that stream at the
same time and deleted it, so the first sign-off run there erred in DRC, LVS
and gate-level simulation and was stopped. The stream was made again, and
a second sign-off run found no synthesized netlist, which only ``make
signoff`` builds, and erred in its three checks that read it. The netlist
was built and the sign-off run repeated; the figures below are that run's.

Verdict
-------

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.011558 (at least 0.03)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL flinders_cov (not signed off): 28 passed; failed: goals;
    not applicable: lock, frozen, levels, faults, record

Every check of the command passed but the hold goal of release 1.3, among
them slack, clocks, electrical (no clock net over the fanout limit after
the ECO's split), equivalence, gate-level simulation, power, IR drop, DRC
and LVS. The least hold margin is +0.0116 ns at fast, in both modes, from
bank 0's ``last[5]`` to its ``drained`` register. The ECO repaired hold on
the routed database's parasitics with a margin of 0.05 ns, and its own
extraction after rerouting read +0.004 ns at fast, so the rerouting of the
ECO's changed nets took the margin back. The goal stands in
``signoff/pending`` with this figure. The project's scan-shift (8 chains,
12,390 flip-flops), four-state and table-reset checks passed.

Figures
-------

The timing, power and area figures are the sign-off command's on the ECO's
layout. Clock levels and insertion are ``make clock-report`` at the clock
tree stage, with placement parasitics, and the drive-1 counts ``make
long-nets`` on the ECO's layout with the command's parasitics.

==============================================  ==============  ==============  ==============
Figure                                          r46             r47             r49
==============================================  ==============  ==============  ==============
Setup, every mode and corner                    +0.166 ns       +0.124 ns       +0.575 ns (func, slow)
Setup at global route (flow)                    -0.018 ns       -0.22 ns        +0.17 ns
Setup, routed, before the ECO                   +0.147 ns       +0.132 ns       +0.377 ns
Worst hold, every mode and corner               +0.007 ns       +0.0595 ns      +0.0116 ns
Removal of ``rst_n``, shift, fast               +0.007 ns       +0.267 ns       +0.216 ns
Clock tree levels                               26              20              19
Registers' mean insertion, slow, tree stage     3.501 ns        2.852 ns        2.816 ns
Registers' mean insertion, slow, sign-off       3.256 ns        2.690 ns        2.664 ns
Clock slew at typical                           144.1 ps        86.5 ps         94.6 ps
Port register skew, slow                        0.528 ns        0.589 ns        0.572 ns, passes
Clock fanout over 8                             none            39 nets         none
Drive-1 cells on nets over 100 um               7,893           3,004           2,415
Drive-1 drivers of the long nets on the 200     53 of 154       31 of 159       15 of 72
worst paths
Cell area                                       1,474,336 um2   1,469,965 um2   1,444,914 um2
Power, workload at typical                      120.2 mW        120.9 mW        115.0 mW: clock 18.0, sequential 33.2, combinational 15.1, SRAMs 48.8
Clock network power                             17.9 mW         17.9 mW         18.0 mW
==============================================  ==============  ==============  ==============

With the carry-save lanes, the 200 worst endpoints at slow (``make
long-nets``) lie in the scaler's multiplier (+0.575 ns), the bank loops
(+0.648 ns) and ``mat_ready`` (+0.746 ns), and no lane path is among them.
The ECO's own extraction read setup at +0.749 ns after its repair and hold
at fast at +0.004 ns. The lanes are still spread by the placer (``make
lane-report``: first to second stage up to 683 um, second stage to the
capture registers up to 1,265 um), which no longer costs the margin.

Of the 2,415 drive-1 cells left on nets over 100 um, 1,602 are registers
under 200 um, as the rule allows, and 624 are ``sg13g2_buf_1``.

Not run: the kit's extra DRC rules, the density check and the stricter
antenna deck, as in release 1.2. The lock check found no lock folder beside
this checkout (``N/A``).
