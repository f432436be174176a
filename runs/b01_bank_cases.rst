b01: bank pipeline cases and bypass mutants
============================================

Two testbench runs were added for the hazards of the scatter-add bank, with
their expectations written by the reference model as in every other case.
They must pass on any bank pipeline of the same function, so they judge the
bank only by the matrix beats and status at the ports. Both use configuration
0 with a weight table that reads every slot of every bank as a lag (lag
``3 * slot + bank``), so slot 0 of each bank is the first lag that the scaler
reads, and switch the schedule range of configuration 0 between phases.

The runs and what each phase covers are listed below.

============  ===============  =============================================================
Run           Schedule         Hazard
============  ===============  =============================================================
bank_spacing  39 beats         one word in a run of six, then 2 to 7 beats apart with the
                               lane empty between, in every bank; final snapshots that hit
                               a word 1, 3 and 5 cycles before the next period's first
                               snapshot clears it
bank_spacing  34 beats         seven words in descending runs, each back 2 to 7 beats later
                               with other words between; period ends 2, 3 and 4 cycles
                               before the next clear
bank_spacing  6 beats          last word holds the last hit of slot 0 in every bank (alone,
                               1 beat and 3 beats after another hit); final snapshots back
                               to back, of one context with a period of one snapshot and
                               of different contexts; 0 to 8 idle cycles between snapshots
bank_reset    8 beats, twice   core reset 0 to 8 cycles after the last beat of a final
                               snapshot, alone or after a first snapshot, then the enable
                               and matrices; the two schedules use disjoint slots, so each
                               matrix also reads raw entries that the reset must clear
============  ===============  =============================================================

1 Mutants
=========

Each edit below was made alone to ``scatter_bank`` in a copy of the RTL
outside the repository, and the testbench was built on that copy with
``RTL_DIR`` and ``BUILD_DIR`` set for ``scripts/run_bench.sh``. All eight runs
were run on every mutant. The table gives the runs that failed.

=====================================================  ========================================  ============================
Edit                                                   Runs that failed                          New runs
=====================================================  ========================================  ============================
(a) no compare with the product 3 cycles older         workload, same_lag, resets, control       bank_spacing, bank_reset
(b) no compare with the product 2 cycles older         workload, same_lag, resets, control       bank_spacing, bank_reset
(c) write never skipped (``write_en = valid2``)        none                                      none (not caught)
(c') write skipped after any younger product           all but ring_reset                        bank_spacing, bank_reset
(d) clear taken through the bypass                     same_lag, saturation                      bank_spacing
(e) raw write one cycle late (extra register)          all but ring_reset                        bank_spacing, bank_reset
(e') raw write one cycle early (at B2, old sum)        all but ring_reset                        bank_spacing, bank_reset
(f) macro write one cycle late, bypass unchanged       workload, same_lag, resets, control       bank_spacing
=====================================================  ========================================  ============================

Edit (d) kept the clear in the macro select and removed it from the three
bypass selects, so only a clear within three cycles of an older product on
the same word goes wrong. Among the earlier runs only same_lag and saturation
reach it, and bank_spacing reaches it on purpose with its period boundaries.
bank_reset does not, because no first snapshot there follows a final
snapshot of its own context closely.
A typical report of bank_spacing under (d)::

    MISMATCH 2243786.508 ns op 129: matrix beat 312
      expected row 0 colgrp 0 ctx 0 mask f data 026bfdf3ffbcfffb008a000502de0070
      got      row 0 colgrp 0 ctx 0 mask f data 04d4febb00d4fff80204fe8b03060083

Edit (f) is the mistake that a longer pipeline invites, a write later than
the bypass depth allows. It shows through every product 4 cycles after
another on the same word, which both spacing schedules hold in every bank.

2 Not caught
============

Edit (c) is not caught by any run, and no test at the ports can catch it.
The skipped write is that of a product whose younger neighbour writes the
same word one cycle later, so the extra write only puts an older sum in the
word for one cycle. Every product that reads the word in that cycle matches
an older product in the bypass and issues no read. A core reset between the
two writes leaves the older sum in the word, but the reset ends every running
period, and the next period's first snapshot clears each word before it
reads it. The same holds in a pipeline that writes at ``t+5`` with a bypass of
five. Edit (c') shows that the skip itself is checked, since a skip on a
younger product of another word loses sums in every run but ring_reset.

The cases cannot check that a spacing of 6 or 7 cycles reads the macro
rather than the bypass, since both give the same sum. They do check that the
sum is right at each of those spacings.

3 Runs on the RTL
=================

``make bench`` passed all eight runs on the unchanged RTL. The times below
are wall seconds of that run on a shared machine, where the same runs have
varied by up to a third.

============  ========
Run           Seconds
============  ========
workload      3.43
same_lag      3.56
resets        3.03
ring_reset    3.11
control       9.88
saturation    2.64
bank_spacing  4.71
bank_reset    3.46
============  ========

The sign-off command's design and bench checks, run with ``--only
design,bench``, passed, with 26.6 s of RTL simulation over all runs::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        12 of 12 items passed, 18 s
    SIGNOFF PARTIAL flinders_cov (not signed off): 2 passed
