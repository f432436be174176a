f05: start of the scaler's pass 2, cycle by cycle
==================================================

Review finding DR-40 counted 110 cycles by hand for the 46-hole weight table,
where the specification (section 4.3) and ``make scaler-cycles`` give 112.
The scaler alone was simulated on the RTL of commit 57b9185 with Verilator
5.046, using the testbench of ``make scaler-cycles`` (three lanes,
configuration 0, no ring accesses). A copy of that testbench in a build
folder, not committed, printed the lag in each of stages 0 to 8 after every
clock edge. The committed testbench and the RTL were not changed. The three
tables gave 58, 112 and 477 cycles, as before.

At this commit ``make scaler-cycles`` did not build, because the scaler's
clock gate instantiates ``sg13g2_slgcp_1`` and the script compiled neither
the clock-gate wrapper nor the PDK cell models. Both were added to the
script.

Trace
-----

In the 46-hole table, lags 0 and 47 are present, and holes 1 to 46 each have
``lo`` 0 and ``hi`` 47. The start pulse is in cycle 0, and cycle ``n`` is
the state after the ``n``-th rising edge. Pass 1 entries are marked ``E``,
pass 2 holes ``H``, and an empty stage is shown as a dot::

    cycle  phase   s0  s1  s2  s3  s4  s5  s6  s7  s8
        2  PASS1  E00   .   .   .   .   .   .   .   .
       49  PASS1  E47 E46 E45 E44 E43 E42 E41 E40 E39
       50  PASS1    . E47 E46 E45 E44 E43 E42 E41 E40
       51  PASS1    .   . E47 E46 E45 E44 E43 E42 E41
       52  PASS1    .   .   . E47 E46 E45 E44 E43 E42
       53  PASS2    .   .   .   . E47 E46 E45 E44 E43
       54  PASS2  H01   .   .   .   . E47 E46 E45 E44
       55  PASS2  H02 H01   .   .   .   . E47 E46 E45
       56  PASS2  H03 H02 H01   .   .   .   . E47 E46  drop
       57  PASS2    .   .   .   .   .   .   .   . E47
       58  PASS2  H01   .   .   .   .   .   .   .   .
       59  PASS2  H02 H01   .   .   .   .   .   .   .
       60  PASS2  H03 H02 H01   .   .   .   .   .   .
       61  PASS2  H04 H03 H02 H01   .   .   .   .   .
      ...
      103  PASS2  H46 H45 H44 H43 H42 H41 H40 H39 H38
      104  PASS2    . H46 H45 H44 H43 H42 H41 H40 H39
      105  PASS2    .   . H46 H45 H44 H43 H42 H41 H40
      ...
      110  PASS2    .   .   .   .   .   .   . H46 H45
      111  PASS2    .   .   .   .   .   .   .   . H46
      112  PASS2    .   .   .   .   .   .   .   .   .  done

Cause
-----

The RTL follows the drop rule and the stage timing as the specification
states them, and 112 is the right count. The last pass 1 entry, lag 47, is
in stage 2 in cycle 51 and in stage 3 in cycle 52. The scaler sees pass 1
drained in cycle 52 and changes to pass 2 at the next edge, and the issue
register loads the first hole one edge later. Hole 1 is therefore in stage 0 in cycle
54, two cycles after lag 47 left stage 2. It reaches stage 2 in cycle 56,
while lag 47 is in stage 7, and is dropped with holes 2 and 3. It is issued
again in cycle 58 and passes stage 2 in cycle 60, four cycles after the
drop. The holes then follow one a cycle, hole 46 is in stage 8 in cycle 111
and ``done`` is asserted in cycle 112.

If hole 1 is placed in stage 0 in cycle 52, the first cycle after lag 47
left stage 2, the same drop happens in cycle 54 and ``done`` comes in cycle
110. That is the hand count, and the old sentence "once the last entry of
pass 1 has left stage 2" allows the reading.

Change
------

Specification section 4.3 now gives the issue cycle of pass 1 lags, the
start of pass 2 by stage, the cycle in which ``done`` is asserted, and the
drop of a first hole that ends on lag 47. The 58, 112 and 477 cycles follow
from that text. Finding DR-40 is closed with the same explanation.

Two further tables were run in the traced copy only. Holes 1 to 46 ending
on lag 0 alone take 108 cycles, since the first hole is not dropped. Holes
0 to 46 ending on lag 47, the only present lag, take 113 cycles. That is one
cycle more than the bound that finding DR-31 gives for tables with present
ends, and that row was not changed.

Not checked
-----------

Only Verilator was run. Icarus Verilog 13.0 stopped on an internal assertion
while elaborating the scaler's multiplier. The runs cover configuration 0 with
three lanes and no ring access. The testbench checks ``done`` and the slot
error but not the values written to the matrix store, which the bench's runs
compare with the model. No gate-level netlist was simulated.
