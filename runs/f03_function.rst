f03: function checks on the frozen RTL
======================================

The sign-off command's function group ran on the working tree of commit
b204a59, whose RTL is the frozen one (commit 80e9b4b), with ``signoff run
signoff/flinders_cov.toml -j 3 --only lock,design,bench,coverage,mutants``.
All five checks passed::

    PASS  bench        10 of 10 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 41 s
    figures: bench_workload_start_ns=1.3188e+06 bench_workload_end_ns=1.4035e+06 bench_snapshot_cycles=26 bench_matrix_cycles=312
    SIGNOFF PARTIAL flinders_cov (not signed off): 5 passed

=========================== ========== ==========
Figure                      f02        f03
=========================== ========== ==========
bench_snapshot_cycles       26.0       26.0
bench_matrix_cycles         312        312
RTL simulation, all runs    11.3 s     13.2 s
Lines covered               99.8%      99.8%
Branches covered            97.7%      97.7%
Mutants caught              93.3%      93.3%
Control mutants caught      95.0%      95.0%
=========================== ========== ==========

The three survivors are those of f02 under new numbers (5, 24 and 107): the
schedule read enable held on, and two changes to the read data field of the
last access, which the table's read data now overwrites two cycles later,
while a capture is still refused as busy. No test was found that sees them at
the ports.
