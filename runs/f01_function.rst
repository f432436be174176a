f01: function checks on the RTL
===============================

The sign-off command's function group ran on the RTL of commit 3cb1da6, in a
fresh clone, with ``signoff run signoff/flinders_cov.toml --only
lock,design,bench,coverage,mutants``. It is the run that ``make ci`` repeats.

Result
------

The command printed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        10 of 10 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 17 s
    PASS  mutants      2 of 2 items passed, 213 s
    figures: bench_snapshot_cycles=26 bench_matrix_cycles=312

=========================== ==========
Figure                      f01
=========================== ==========
bench_snapshot_cycles       26.0
bench_matrix_cycles         312
RTL simulation, all runs    15.7 s
Lines covered               99.8%
Branches covered            97.0%
Mutants caught              93.3%
Control mutants caught      95.0%
=========================== ==========

Survivors
---------

Three mutants survived, and each was read against the bench:

* ``u_core_reset.stage1`` stuck at 1 releases the core one edge early. The
  engine stays disabled until an update, so no port shows the edge.
* ``start`` stuck at 1 in the schedule read enable adds reads whose data no
  stage uses.
* ``access_read`` stuck at 0 in the holding register's access fields. A
  mutant of the same line written by hand (the read's result field kept from
  the access before) was caught only once the control case read a word
  straight after a refused write, which the case now does. The drawn
  mutant's change lies in the data field, which the read data overwrites a
  cycle later, and no difference was seen at the ports.

The lock check was not applicable in the clone, which had no lock folder
beside it. The earlier run on the working tree (commit bf2546f) passed it.
