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
to the placer, and r39 went on to detailed routing and the sign-off
command's timing run at fourteen threads. Setting the pin rows before
global placement, so that the placer spreads the other cells around them,
was not tried.
