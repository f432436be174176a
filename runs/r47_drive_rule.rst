r47: drive rule, chain cut and shorter tree at sign-off
=======================================================

This run took the flow changes of run p05, with registers taking drive 2
only from 200 um and the ECO repairing setup with a margin of 0.6 ns, on the
RTL of release 1.2. It was one ``make signoff`` of commit 0847fb9 from a
clean checkout at seven threads, made as the first attempt at the setup
margin of release 1.3 (0.364 ns). The run was given a lower priority than
r48 and r49 once they started, which changes its speed and not its result.

Verdict
-------

::

    FAIL  electrical   13 of 19 items passed
        fanout/func/slow_1p08V_125C fail 39 pins over; worst
        clkbuf_0_u_readout.section[0].word[0].u_gate.gated_clk/X 16 (at most 8)
    FAIL  goals        7 of 8 items passed
        fail setup_slack_ns: 0.12398 (at least 0.364)
    SIGNOFF FAIL flinders_cov (not signed off): 28 passed; failed: electrical, goals

With repeaters 300 um apart the tree builder gave the root buffer of 39 of
the raw-buffer words' small gated trees 16 loads, over the kit's fanout
limit of 8. The repeaters stand 200 um apart from commit 2976b58.

Figures
-------

The figures are the sign-off command's on the ECO's layout, and the
drive-1 counts ``make long-nets`` on that layout with the command's
parasitics (routed length).

============================================  ==============  ==============
Figure                                        r46             r47
============================================  ==============  ==============
Setup, func, slow                             +0.166 ns       +0.124 ns
Setup before the ECO, routed                  +0.147 ns       +0.132 ns
Worst hold, every mode and corner             +0.007 ns       +0.0595 ns
Removal of ``rst_n``, shift, fast             +0.007 ns       +0.267 ns
Clock tree levels (``make clock-report``)     26              20
Registers' mean clock arrival, slow           3.256 ns        2.690 ns
Clock slew at typical                         144.1 ps        86.5 ps
Port register skew, slow                      0.528 ns        0.589 ns
Drive-1 cells on nets over 100 um             7,893           3,004
``sg13g2_buf_1`` cells driving a net          8,608           5,478
Drive-1 drivers of the 200 worst paths'       53 of 154       31 of 159
nets over 100 um
Cell area                                     1,474,336 um2   1,469,965 um2
Power, workload at typical                    120.2 mW        120.9 mW
Clock network power                           17.9 mW         17.9 mW
============================================  ==============  ==============

The shift-mode repair took the removal of ``rst_n`` at the core reset
synchronizer's first stage at fast from +0.007 to +0.267 ns, and the least
hold margin is now a scan path (bank 1's ``product_real[7]`` to the issue
sequencer's ``lane_slot[4]``, +0.0595 ns). The shorter tree brought the registers' mean arrival 0.57 ns
earlier and the clock slew at typical to 86.5 ps. Of the drive-1 cells left
on nets over 100 um, 1,595 are registers under 200 um, as the rule allows.

The worst paths at sign-off::

    +0.124   lane 1 imag_real_low -> out_imag (7 endpoints)
    +0.280   element_b -> lane 0 real_imag_low
    +0.388   element_b -> lane 0 imag_imag_high
    +0.414   scaler multiply_q sum_q -> total_q
    +0.480   bank 2 loop_select -> sum_imag (29 endpoints)

The bank loops, which held the worst paths of r46 at +0.30 ns, now have
+0.48 ns. The lanes alone miss the margin: their stages pass about 28 cells
each, and the ECO, which only sizes, moved setup from +0.132 to +0.124 ns
where its own extraction had read +0.272 ns. Run r48 takes up the lanes'
depth in the RTL.

Not run: the kit's extra DRC rules, the density check and the stricter
antenna deck, as in release 1.2.
