r38 and r39: the pin rows, not the ties, overflow the channels
==============================================================

Both runs took a clean checkout of the tie grouping by pin place (a shared
tie reaching at most 40 um from its first load, 2,162 ties on this
placement) to global routing only (``make global-route``), r38 at eight
threads with the capture and write registers set in front of their pins,
r39 at six threads with ``BANK_GROUPS`` empty, so that the placer alone
places every bank register. r39 differs from its commit only in that line.

============================================  ===============  ===============
Figure                                        r38              r39
============================================  ===============  ===============
Bank registers placed by query                capture, write   none
Setup WNS after the tree, slow (ns)           -1.291           -0.409
Setup TNS after the tree, slow (ns)           -11.572          -2.325
Hold WNS after the tree, fast (ns)            +0.072           +0.078
Overflowed cells after 10 extra iterations    336              0
Overflowed cells after 20 extra iterations    350              --
Extra iterations to no overflow               stopped at 20    5
Global route stage                            stopped          16 minutes
============================================  ===============  ===============

In r38, 200 of the 350 overflowed cells lay inside the channels east of
x = 1,900 um, against 36 of 169 in r35, because the ties of the macros' tied
inputs now stood along the pin rows beside the capture and write registers.
The base run, with neither, had 16 overflowed cells after 10 iterations and
none after 45. r39 ended its global route with no overflow after 5 extra
iterations, with Metal5 at 10.9% of its resource (16.9% in r35), and read
after its repair::

    worst slack max -0.68
    worst slack min 0.07
    tns max -8.55

That slack is on the fitted layer RC of run x01. The channels' global-route
usage of r39 (``scripts/channel_usage.tcl``) is given below for Metal2 to
Metal5, in percent of each layer's free length in the channel.

=====  ======  ======  ======  ======
Bank   Metal2  Metal3  Metal4  Metal5
=====  ======  ======  ======  ======
0      61.0    66.3    22.0    36.6
1      60.4    68.0    23.3    41.4
2      47.9    55.6    18.6    29.9
=====  ======  ======  ======  ======

The price is the pin distance. Left to the placer, the capture registers of
r39 lie 172 to 371 um from their read-data pins on average (worst 710 um)
and the write registers 294 to 588 um from their write-data pins, against
15 to 24 um in r35. The SRAM read-pin load that r32 missed is therefore
likely to miss again. No delay cell drives an SRAM input in r39 (7 sit in a
chain to one, 2,053 elsewhere). The flow of record leaves the bank registers
to the placer. Setting the pin rows before global placement, so that the
placer spreads the other cells around them, was not tried.

Routed and timed
----------------

r39 went on at fourteen threads (``make`` of the sign-off command's timing
run on the routed database, the step ahead of the ECO in ``make signoff``).
Detailed routing ended with no violation in 25.7 minutes, and the flow's
IR drop read 1.12% at its own sources. The command's timing checks on that
routed database, before any ECO, read::

    fail setup/func/slow_1p08V_125C: -0.60831 ns (at least 0), u_readout.weight_rdata[4]$_DFF_PN0_/Q to u_readout.u_scaler.select_store[4]$_DFF_PN0_/D; 11 of 25367 endpoints miss, by 1.864 ns in all
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_accumulation.gen_lane2.u_bank2/u_mem_im.u_ram/A_DOUT[1] 74.52 fF (at most 64)
    fail slew/func/slow_1p08V_125C: 7 pins over; worst place23151/A 2.83 ns (at most 2.507)
    figures: period_ns=7.272 setup_slack_ns=-0.60831 hold_slack_ns=0.048139

The bank loop meets setup: its worst endpoint is ``u_bank0/sum_real[25]``
at +0.125 ns, from the loop select. The misses that are left lie in the
scaler's select of the weight word (``weight_rdata`` to ``select_store``, 7
endpoints, worst -0.608 ns) and in the product lanes (worst -0.329 ns).
Hold is met at every corner before any ECO. No SRAM data input is over its
slew limit and every scan output has its buffer, where r32 failed both.
Seven SRAM read-data pins stay over 64 fF, because the capture registers
lie far from their pins.

The same run failed the command's parasitics check: 1,913 of 72,501 loaded
nets had no parasitics, all of them shared tie nets, whose names were those
of their tie instances. The tie nets are named apart from their ties since.
Their loads are constant inputs, so no timed path runs through them, but
the figures above stand without those nets' load.

=============================  ================  ================
Figure at sign-off, slow       r32 before ECO    r39 before ECO
=============================  ================  ================
Setup WNS (ns)                 -1.050            -0.608
Failing endpoints              --                11
Worst bank loop endpoint (ns)  -1.050            +0.125
Hold WNS (ns)                  -0.027            +0.048
SRAM read pins over 64 fF      34 (after ECO)    7
SRAM data inputs over slew     15 (after ECO)    0
=============================  ================  ================

The ECO and the full sign-off run of ``make signoff`` were not run on r39.
