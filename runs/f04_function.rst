f04: function checks with the scaler's lookup stage
===================================================

The sign-off command's function group ran on the RTL of commit dd0ec56, which
adds the scaler's lookup stage, with ``signoff run signoff/flinders_cov.toml
--only lock,design,bench,coverage,mutants``. All five checks passed::

    PASS  bench        12 of 12 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 18 s
    PASS  mutants      2 of 2 items passed, 255 s
    SIGNOFF PARTIAL flinders_cov (not signed off): 5 passed

=========================== ========== ==========
Figure                      f03        f04
=========================== ========== ==========
bench_snapshot_cycles       26.0       26.0
bench_matrix_cycles         312        312
Lines covered               99.8%      99.8%
Branches covered            97.7%      97.8%
Mutants caught              93.3%      93.3%
Control mutants caught      95.0%      90.0%
=========================== ========== ==========

The bench's own runs (``make bench``, ``make lanes2``) passed as well, and
``make scaler-cycles`` gave 58, 112 and 477 cycles for its three tables.

Survivors
---------

Four of the drawn mutants survived. Three are those of f03 under new numbers
(6, 29 and 108). The fourth is new:

* Survivor 102 holds lane 2's ``stage_last`` at 1, so bank 2's drain token
  is always set. The readout starts on the AND of the three banks' tokens,
  and lanes 0 and 1 carry the same schedule word's token through pipelines
  of the same length, so their tokens arrive in the cycle in which bank 2's
  would have. The token has no other load than the bank's clock-gate
  enable, which the mutant holds on. No test was found that sees it at the
  ports.

Among the branches not covered were the scaler's issue held by a ring
access to the weight table, in both passes, and a drop with stage 1 or stage
0 empty. The bench run ``weight_port`` was added for them (run b03), and the
command's coverage then reached every branch of the scaler but the default
arm of its phase case, which no legal state reaches.

With ``weight_port`` in the bench, the same command in a clean clone of
commit ea74542 (the CI trial of that commit) caught survivor 6 as well, and
survivors 29, 102 and 108 remained. Line and branch coverage was not read
from that run.
