f02: function checks on the RTL with the second review's fixes
===============================================================

The sign-off command's function group ran on the working tree of commit
03c5fd8 with ``signoff run signoff/flinders_cov.toml --only
lock,design,bench,coverage,mutants --out build/signoff_fn``. That RTL has the
table reset (DR-16), short first periods (DR-17), the repeating status
handshake (DR-18) and the raw-buffer select registered per section.

Result
------

The command printed::

    PASS  coverage     3 of 3 items passed, 13 s
    PASS  mutants      2 of 2 items passed, 204 s
    figures: bench_workload_start_ns=1.3188e+06 bench_workload_end_ns=1.4035e+06 bench_snapshot_cycles=26 bench_matrix_cycles=312
    SIGNOFF PARTIAL flinders_cov (not signed off): 5 passed

=========================== ========== ==========
Figure                      f01        f02
=========================== ========== ==========
bench_snapshot_cycles       26.0       26.0
bench_matrix_cycles         312        312
RTL simulation, all runs    15.7 s     11.3 s
Lines covered               99.8%      99.8%
Branches covered            97.0%      97.7%
Mutants caught              93.3%      93.3%
Control mutants caught      95.0%      95.0%
=========================== ========== ==========

Survivors
---------

Three of the drawn mutants survived. Each was read against the bench, and no
test could be found that sees it at the ports:

* Survivor 26 holds ``start`` at 1 in the schedule table's read enable, so
  the table is read in every cycle. The address then stays on the last word
  read, so a read-back after a table read sees the same word, and no stage
  uses the other reads. It costs power only.
* Survivor 107 holds ``access_read`` at 0 in the access fields of the last
  access, and survivor 6 holds bit 19 of that branch's value at 0. Both
  change only the read's data field in the cycle of the update, which the
  table's read data overwrites one cycle later, while a capture is still
  refused as busy.

The core reset synchronizer mutant of f01 was not drawn this time. Survivors
6, 26 and 107 stay listed in the README.
