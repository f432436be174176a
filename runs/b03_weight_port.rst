b03: ring accesses against the scaler's weight reads
=====================================================

The weight table is one single-port macro shared by the ring's table
accesses and the scaler. The flinders-cov interface (section 4) requires the
scaler to hold for the cycle of a ring access, and refuses a write to the
configuration that it reads. No bench run reached that hold. In the coverage
of the sign-off command the scaler's issue never waited for the port in
either pass, and no hole was dropped while the stage behind it was empty.
The accesses of the run ``control`` are all made while no readout runs.

The new run ``weight_port`` programs two weight tables on one 17-beat
schedule. Configuration 0 is the table of ``same_lag``, whose hole 22 ends on
hole 20. Configuration 1 holds lags 0 to 4 and 47 and a chain of holes 5 to
46, most of them ending on the hole just before. Its first hole ends on lag
47, which pass 1 still has in flight, and its last hole but one is dropped
with only the last hole behind it. A readout of it takes longer than a
matrix, so the scaler is busy most of the time. Five contexts end a period
at every snapshot. Two contexts of configuration 1, with length codes 5 and
7, run periods of 16 half a period apart and keep it in use.

The run then makes eight bursts of 30 updates each. Every burst shifts one
frame in and repeats its update 27 to 40 ring cycles apart while 40
snapshots are issued. The bursts read words of both tables in use, write
words of configurations 2 and 3, and write one word of configuration 1,
which must be refused. The capture that opens each burst checks the last
access of the one before, with the counters ranged and the in-use field
masked. After the traffic the written words and the refused word are read
back. All 169 matrices are compared bit-exact with the model.

1 Reach
=======

A scratch copy of the RTL with event counters in the scaler, built outside
the repository, gave the counts below for the run. Every grant outside a
readout is one of the programming updates.

==============================================  ======
Event                                           Count
==============================================  ======
update grants                                   361
grants while the scaler runs                    172
issue held in pass 1                            42
issue held in pass 2                            71
hole dropped with stage 1 empty                 25
hole dropped with stage 0 empty                 210
access in a dropped hole's issue cycle          27
==============================================  ======

Each drop with stage 1 empty followed a grant in the cycle before, so only
the hold reaches it. Drops with stage 0 empty come from the table alone.

2 Coverage
==========

The sign-off command ran with ``--only lock,design,bench,coverage`` before
and after the run was added. The scaler's branches that were missed before
are listed below, with the totals.

=========================================================  ========  ========
Branch of the scaler                                       Before    After
=========================================================  ========  ========
pass 1, issue not free (held)                              missed    covered
pass 2, issue not free (held)                              missed    covered
drop, no hole in stage 1                                   missed    covered
drop, no hole in stage 0                                   missed    covered
length code above 4                                        missed    covered
Branches, all RTL                                          305/312   310/312
=========================================================  ========  ========

The branches still missed are the default arm of the scaler's phase case and
the ``test_mode`` arm of the reset synchronizer, which no run in function
mode reaches. Lines stay at 1062 of 1064, the two being that default arm::

    PASS  bench        13 of 13 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 52 s

3 Bad input
===========

Each edit below was made alone to ``scaler`` in a copy of the RTL outside the
repository and built with ``RTL_DIR`` and ``BUILD_DIR`` set for
``scripts/run_bench.sh``.

============================================  ==================================
Edit                                          Result
============================================  ==================================
issue fires whatever the port (no hold)       ``weight_port`` fails, 3019
                                              mismatches; the other eight pass
table read request ignores the port           ``weight_port`` passes (the only
                                              run tried)
============================================  ==================================

The first report under the missing hold is that of the second matrix::

    MISMATCH 2018099.988 ns op 120: matrix beat 312
      expected row 0 colgrp 0 ctx 3 mask f data f9990953fa2204d9faa8006d087601b5
      got      row 0 colgrp 0 ctx 3 mask f data fe3a0024fc6e0049faa8006d087601b5

The second edit changes no output. In the grant cycle the readout gives the
macro's port to the ring access whatever the scaler requests, and the
scaler's pipeline still waits, so no test at the ports can see it.

4 Runs on the RTL
=================

``make bench`` passed all nine runs on the unchanged RTL, with
``weight_port`` taking 368,647 cycles and 4.9 s of wall time on a shared
machine. The model's own tests passed. The mutants, gate-level simulation
and the two-lane run were not run for this change.
