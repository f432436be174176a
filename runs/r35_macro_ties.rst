r35 and r36: global route overflows at the channel mouths
=========================================================

Runs r35 and r36 are ``make signoff`` from clean checkouts of the revised
bank with its capture and write registers at their pins (loop group left to
the placer, run r34), at seven threads each, side by side. r35 carries the
layer RC fitted in run x01, and r36 the platform's own values. Both went
through placement and the clock tree and then overflowed the global route,
where the unchanged flow of the base run had ended with none after 45 extra
iterations.

The clock tree stage read as follows::

    r35  slow setup WNS -0.710 TNS -6.947 hold WNS 0.110 TNS 0.000
    r35  fast setup WNS  2.200 TNS  0.000 hold WNS 0.079 TNS 0.000
    r36  slow setup WNS -1.168 TNS -9.742 hold WNS 0.104 TNS 0.000
    r36  fast setup WNS  2.100 TNS  0.000 hold WNS 0.077 TNS 0.000

The SRAM clock taps held: with placement parasitics (``make clock-report``
on r35), the SRAMs' clock arrives 0.96 to 1.02 ns before the registers' mean
at the slow corner and 0.42 to 0.44 ns before it at the fast corner, and no
delay cell drives an SRAM input (2,104 delay cells, all elsewhere). The
registers' arrival at slow is 2.82 to 3.43 ns with a skew of 0.61 ns, so the
trunk is no shorter than before.

After 50 extra iterations the global route of r35 ended at 206 overflows
(r36, 239)::

    Metal3          629307        306129           48.65%             2 /  0 / 29
    Metal5         1059553        179019           16.90%             4 /  0 / 173
    Total          2677042        743899           27.79%             6 /  2 / 206

Of r35's 149 overflowed cells in the congestion report, 148 lie at the bank
column's west edge (x from 1,700 to 1,900 um) or inside a bank channel, in
the bands of the three channels. 141 shared tie nets cross them, and those
nets carry 1,120 macro inputs and 8 cell inputs. Tie sharing grouped the
macros' tied inputs by the macro's centre, so a shared tie drove up to eight
pins along a macro's pin row from a place that legalization chose, and its
net ran through the channels and their mouths. The unchanged flow gave
every macro input a tie beside its pin.

Run r37 gave each macro input a tie of its own in front of its pin and
shared only among cell inputs, 2,389 tie cells in all. It was worse: after
20 extra iterations 1,121 cells of its global route overflowed, against 169
for r35, and tie nets still made the largest share of the nets through
them. The ties were set on their pins after global placement, where the
capture and write registers already take the rows in front of the pins, so
legalization piled them up away from their pins. r37 was stopped there and
its change taken back. Its clock tree stage read -0.762 ns at slow, hold
+0.079 ns at fast.

The grouping itself was at fault in r35: a load's place was that of its
instance, so all tied inputs of a macro stood at the macro's centre. Ties are
now grouped by the place of each load's pin, and a group also ends where its
next load lies more than 40 um from its first. On the base placement that
gives 2,278 ties, with tie nets of 25 um mean span (worst 83 um), against
770 ties with 218 um (worst 1,223 um) in r35. Runs r38 and r39 judge it at
global route, r39 also without the capture and write registers at their
pins.

Both runs then repeated the incremental global route after design repair
for over half an hour without converging, and both were stopped (r36 to free
its cores for r37, r35 later), so neither reached detailed routing. The capture registers sat
15 to 18 um from their read-data pins on average (worst 31 to 40 um), and
the write registers 19 to 24 um from their write-data pins (worst 34 to
41 um), by ``scripts/bank_report.tcl`` on r35. The loop registers, left to
the placer, spread over 540 to 1,390 um of each channel's length. A
placement density per channel (cells over the channel's area, after the
clock tree) of 79%, 79% and 65% was read on r35, against 76%, 75% and 54%
on the base run, and the raw-buffer sections take about 25,000 um2 of each
channel in both.
