b02: revised bank pipeline on the bench, and its bypass mutants
===============================================================

The revised scatter-add bank (capture register ``C`` at the read pins,
operand ``X``, 2:1 loop select, ``W1`` at the write pins, bypass over the
products one to five cycles older, readout started by a drain token from the
``W1`` stage) was run on all eight bench runs with ``make bench``. All pass
bit-exact against the model. An earlier ``make bench`` of the same RTL,
before the two bank runs were added, printed the throughput of the workload
unchanged::

    FIGURE snapshot_cycles 26.0
    FIGURE matrix_cycles 312

============  ========
Run           Seconds
============  ========
workload      2.43
same_lag      3.00
resets        1.99
ring_reset    1.95
control       6.25
saturation    1.63
bank_spacing  2.88
bank_reset    1.77
============  ========

1 Mutants of the revised bypass
===============================

Each edit below was made alone to ``scatter_bank`` in a copy of the revised
RTL outside the repository, built with ``RTL_DIR`` and ``BUILD_DIR`` set for
``scripts/run_bench.sh``, and all eight runs were run on it.

==========================================================  ==========================================================
Edit                                                        Runs that failed
==========================================================  ==========================================================
no compare with the product 5 cycles older                  same_lag, control, bank_spacing
``W3`` never selected into ``X``                            same_lag, control, bank_spacing
``W2`` never selected into ``X``                            workload, same_lag, resets, control, bank_spacing
``W2`` taken where ``W1`` is newest                         all but ring_reset and saturation
loop select set on a clear                                  same_lag, saturation, bank_spacing
drain token 1, 2, 3, 4 or 5 cycles early                    none
==========================================================  ==========================================================

2 Not caught
============

A drain token up to five cycles early (taken from ``last[4]`` down to the
bank's input) changes no output in any run, including the bank_spacing
phase whose last schedule word holds the only last hit of slot 0, the first
slot that the scaler reads, in every bank. The scaler's first raw-buffer read
follows its start by its own weight-table read and section register, which
covers the early start. That reading of the scaler's RTL was not measured
cycle by cycle. The token therefore carries at least five cycles of margin,
and no test at the ports can show a token that is early by less than that.
Tokens later than the ``W1`` stage only delay the readout, which the
throughput runs would show only as lost cycles.

The write-skip mutant of b01 (a write never skipped) stays unobservable in
the revised pipeline for the reason given there.
