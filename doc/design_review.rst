.. ============================================================================
.. design_review.rst  -  findings of the architecture review and their fixes
.. ============================================================================

=============
Design review
=============

1 Scope
=======

The architecture plan was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through the
plan (ordinary operation, limits, errors and mode changes, and budgets) and
kept only faults that it could show with a failing case. The plan was then
fixed, and the specification carries the fixes. A second review of the plan
against the requirements gave DR-16 to DR-18, which were each tested on the
design as it then stood.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix and
the test or run that covers it. Bench runs are named as in the bench's run
list (design.json), and flow runs as in runs/README.rst.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Fixed lag ranges per bank never split evenly: any 12 positions in 0 to
       47 put at least 30 products in bank 0, so 26 cycles per snapshot is
       unreachable.
     - Serious
     - Each configuration maps every present lag to a bank and slot (weight
       word and schedule slot field), at most 16 slots per bank.
     - Model test of the shipped configurations (26/26/26); bench run
       ``workload`` prints ``snapshot_cycles`` 26.0.
   * - DR-2
     - Holding the next period until the readout has read the banks stalls
       the input by at least 24 cycles at every period end of one context.
     - Serious
     - Last-hit products of a final snapshot write the raw buffer, so the
       next period starts on the next beat.
     - Bench run ``workload``, second part (one context at length 16 for 20
       periods with ``snap_valid`` held high, 26.0).
   * - DR-3
     - Snapshot beats lose their order after a core reset in mid-snapshot.
     - Serious
     - ``snap_first`` marks the first beat; beats are dropped until one
       arrives; an out-of-sequence beat discards the partial snapshot and
       sets ``err_beat``.
     - Bench run ``resets`` (reset between beats 0 and 1, and 1 and 2).
   * - DR-4
     - A ring reset during a pending update tears the core's copy.
     - Serious
     - The update registers have no reset; a ring reset clears only the
       request and the ring's state.
     - Bench run ``ring_reset`` (reset swept over 48 core cycles of the
       handshake); crossing check (not yet run).
   * - DR-5
     - After a core reset alone nothing reloads the configuration, and
       read-back shows the ring's values.
     - Serious
     - A core reset leaves the engine disabled until the next update; status
       reports ``reset_seen`` and the applied configuration is read back.
     - Bench run ``resets`` (core reset alone in mid-traffic).
   * - DR-6
     - With two lanes an invalid context or slot wraps into valid contexts.
     - Serious
     - A context at or above the context count is discarded with
       ``err_context``; a slot at or above the slots per bank drops the
       product with ``err_slot``.
     - Two-lane test ``scripts/run_lanes2.sh`` (contexts 10 and 12, slot 26).
   * - DR-7
     - A fixed 64-word schedule slice can't hold an unbalanced configuration.
     - Moderate
     - Base word and beat count (1 to 78) per configuration in the ring.
     - Bench run ``control`` (78-beat configuration across word 255, packed
       beside a full one).
   * - DR-8
     - A table write to a configuration in use mixes old and new entries.
     - Moderate
     - ``in_use`` in status; a write to a configuration in use is refused
       with ``err_refused``.
     - Bench run ``control`` (writes refused while the readout is held by
       ``mat_ready``).
   * - DR-9
     - The first ring access after a ring reset was undefined.
     - Moderate
     - The ring acts from the third rising edge of ``ring_clk`` after
       ``ring_rst_n`` rises.
     - Bench run ``resets`` (shift on the 2nd and the 3rd edge).
   * - DR-10
     - Status captured straight across clock domains reads torn counters.
     - Moderate
     - Status reaches the ring through a core holding register copied by the
       handshake.
     - Bench run ``control`` (status copies while counters move); crossing
       check (not yet run).
   * - DR-11
     - Aligned period ends of many contexts pace the input at 39 cycles per
       snapshot.
     - Moderate
     - Starting snapshot count per context; period ends spaced at least 12
       snapshots apart on average.
     - Bench run ``workload``: 26.0 staggered, 41.0 aligned.
   * - DR-12
     - Write skip counted products while bypass counted cycles, losing a sum
       when empty cycles lay between two products on one word.
     - Moderate
     - Every compare, skip and bypass rule counts cycles; empty cycles carry
       a valid bit of zero.
     - Bench run ``same_lag`` (grouped configuration in every bank, and the
       same word 1 to 5 cycles apart).
   * - DR-13
     - The bank channels and the east half were over-full.
     - Moderate
     - Halos of 5 um or less on pin edges, 120 um channels, matrix store at
       the centre of the north edge, outline from the scan netlist.
     - Placement runs r03 to r06 (runs/); density per region is not yet
       reported.
   * - DR-14
     - The cell estimate left out 5,500 to 10,000 placed cells.
     - Moderate
     - ``LANES`` stays at 3, the placed count is itemized at about 40,000,
       and the planned size is corrected if the count differs.
     - Synthesis and placement run r06 with cells by kind (runs/): 61,698
       placed cells, and the specification's size corrected.
   * - DR-15
     - IR-drop budget not split with the chip.
     - Moderate
     - Not adopted as a change of limit, since the block is the only level.
       The source model is stated (where the chip's TopMetal2 straps cross
       the block's TopMetal1 straps), and the macros' supply pins are
       connected by name.
     - Supply check in CI; the drop analysis with those sources waits for
       the routed layout.
   * - DR-16
     - An asynchronous core reset cleared the registers behind the schedule
       table's address and enable at any moment, so these inputs could
       change inside the macro's setup and hold window and disturb table
       words, which the engine reuses after the reset.
     - Serious
     - The registers that feed the table macros take a core reset whose
       assertion is synchronized as well as its release, and the minimum
       core reset length is 3 rising edges of ``clk``.
     - Structural check ``make table-reset`` (fails on the earlier RTL with
       nine registers), bench run ``resets`` at the new length.
   * - DR-17
     - A context at length 4 with a start of 12 ends its first period after
       four snapshots, and that period was still read out at ``2^-4``. A true
       lag average of 1,000 reached the solver as 250 at every enable with
       staggered starts, and the specification and the model both called
       this correct.
     - Serious
     - A period whose first snapshot comes at a nonzero count is short. Its
       first snapshot clears the sums as usual, and its last one ends the
       period without a raw-buffer write, a matrix or a count in
       ``matrices``. Later periods start at count 0 and are full.
     - Bench run ``control`` (starts of 12 at length 4, 3 at length 1 and 1
       at length 0 over stale sums, against start-0 contexts fed the same
       snapshots); ``workload`` and ``lanes2_mixed`` with their staggered
       starts; model tests of short periods.
   * - DR-18
     - Status reached the ring only through the update handshake. After a
       core reset alone, a host polling with capture and shift read the
       status of the last update (``reset_seen`` 0, enabled 1), saw no reason
       to update, and left the FFT stage stalled. An update sent only to
       refresh status enabled the engine again before the reset could be
       seen, and sticky errors raised since the last update stayed hidden.
     - Serious
     - A second four-phase handshake, independent of updates, copies status
       into a ring-side register every six ring cycles. A capture reads it
       at any time, no older than 9 ring cycles, and ``status_valid`` marks a
       copy.
     - Bench run ``resets``: polling without an update after a core reset,
       after a sticky error, and at the 3rd and 6th ring edge after a ring
       reset. Each of these captures fails on the RTL without the handshake.

3 Found sound
=============

The bank bypass over ``A``, ``W1`` and ``W2`` covers the three unseen writes.
Bank words fit in 256 at both lane counts. Well-formed sums can't saturate
(12 pairs x 16 snapshots x 2^23 is below 2^31), and a schedule with all
products on one lag reaches saturation. A matrix is 312 beats. Macro reads
take 5.25 to 5.5 ns at slow, leaving about 0.8 ns with no logic before the
capture register. 251 north pins and 27 west pins fit their edges.
