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
design as it then stood. The bank pipeline was revised after the first routed
layouts (DR-19 to DR-21), and the revised sections of the specification were
reviewed again by one reviewer who had no part in them and got only the
requirements and those sections. That review worked same-word spacings of 1
to 7, mixed spacings, clears over products in flight, saturation, the drain
token, a core reset and the budgets, partly on a cycle model outside the
repository, and gave DR-22 to DR-29. The scaler's lookup stage, added after
run r42, was reviewed the same way from the requirements and the changed
readout section. That review worked hole chains, ends near and far, later
and out-of-range ends, the change from pass 1 to pass 2, ring accesses at
each cycle around a drop and 3,000 random tables on a cycle model outside
the repository, and gave DR-30 to DR-33. The power changes of release 1.2 (clock gates on
the scaler, the raw-buffer read registers and the core control's holding
registers, and the raw-buffer bus held at zero between forwards) were
reviewed the same way from the requirements and the changed sections on
test, clock gating, macro enables, readout and the bank pipeline. That
review worked a start after done, ring accesses during a drain, squashes,
back-to-back readouts, both resets in mid-readout, scan, status copies and
forwards beside skipped writes by hand, and gave DR-34 to DR-40. The
product lanes' carry-save form, the drive rule and the reset removal of
release 1.3 (specification sections 6.4, 6.3 and 3.2) were reviewed the
same way. That review modelled the carry-save array bit by bit against
``a * conj(b)`` over 24,096 cases, every corner of -2048, -1, 0 and 2047
among them, recomputed the constant rows, the level counts, the register
count and the tables of section 6.3 from the slow Liberty, and worked a
chain of repeaters and drive-1 cells on long nets through the rules. It
gave DR-41 to DR-45. The saturation flags of release 1.4 (specification section 4.5
and interface section 3.6) were reviewed the same way, from the
requirements and those sections. That review worked the loops' timing,
clears against events, each reset alone and in mid-traffic, the status
crossing, the scan of the new registers, and the free room and clock leaves
beside each bank and the scaler on release 1.3's layout, and gave DR-46 to
DR-52. The spare cells of release 1.5 (specification section 5.1) were
reviewed the same way, from the requirements and that section, with release
1.4's routed netlist and layout. That review worked the reach from the bank
loops and the ring, the lattice's cover with dropped and moved points, a
spare flip-flop put to use (clock leaf, reset, scan enable, chain and shift
hold), tie fanout, resting levels, leakage, area and the hand-off, and gave
DR-53 to DR-60. The input-held flag of release 1.6 (specification sections
4.6 and 5.2, interface section 3.7) was reviewed the same way, from the
requirements, those sections, the change file and the first routed trial
of the change (run r58). That review worked set and clear in one cycle, the
crossing of bit 45 into the ring, each reset, the new flip-flops' clock
leaves and shift links, the tie nets left behind, wire and slew on every
new and tapped net, the chain lengths and the signals tapped, and gave
DR-61 to DR-68. The hand-off work of release 1.7 (the antenna model of the
abstract's pins, a chip trial of the abstract, the kit's extra rules and a
fill trial) was reviewed the same way, from the requirements, integration
notes sections 8, 10 and 12 and the plan for that work. That review ran
``check_antennas`` on a small macro built from the kit's technology LEF,
read the kit's fill scripts and SRAM layouts, and gave DR-69 to DR-76.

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
   * - DR-19
     - The raw-buffer forward moves two cycles later in the revised bank
       pipeline (from ``W1``, not ``A``). A readout started on the old count
       of issue cycles reads the only last hit of a slot, made in the final
       schedule word, before it is written, and gets the previous period's
       sum on the diagonal and redundant lags.
     - Serious
     - The forward is taken from ``W1`` in cycle ``t+5``, and the readout
       starts on a token that travels with the last schedule word of the
       final snapshot down each bank's valid pipeline to the ``W1`` stage.
     - Bench run ``bank_spacing`` (the last schedule word holds the only last
       hit of slot 0 in every bank; final snapshots back to back); run b02.
   * - DR-20
     - "Writes that ended at or before the edge that starts it" can be read as
       the product five cycles older being visible, so a bypass stopped at
       four would read and write one word on one edge.
     - Minor
     - The read sees only writes made strictly before the edge at which its
       address is sampled, so the bypass covers the products one to five
       cycles older.
     - Bench run ``bank_spacing`` (same word 1 to 7 cycles apart with the
       lane empty between, in every bank); run b02 (the compare with the
       product five cycles older removed fails it).
   * - DR-21
     - The revised bank's register count was low by half: ``X`` and ``W3`` at
       64 bits, one more product stage and two more word stages make about
       200 registers a bank, 600 in the block, about 38,000 um2.
     - Minor
     - Count corrected. The outline stays at its RTL-freeze size, and the
       tie cells are shared up to the Liberty's fanout limit to win back
       about the same area.
     - Cell table by kind at each stage in the specification's size section;
       utilization inside the fixed outline from the floorplan check.
   * - DR-22
     - The revised pipeline listed the raw-buffer forward among the loads of
       ``A`` in one place and took it from ``W1`` in another. Wired from
       ``A``, the loop register drives 64 more loads out of the channel.
     - Moderate
     - ``A`` has two loads outside the loop (``W1``, and ``X`` for a product
       two cycles older), and the forward is taken from ``W1`` only.
     - RTL structure; bench run ``bank_spacing``.
   * - DR-23
     - The size section's table still gave the counts of an early placement,
       not those of the frozen or the revised RTL.
     - Minor
     - The size section keeps the cell table by kind at each stage of the
       run of record.
     - Cell tables of the run of record.
   * - DR-24
     - A last hit whose write is skipped, because the next period's clear
       follows it on the same word one cycle later, would lose its raw-buffer
       forward if the skip also gated the forward.
     - Moderate
     - The skip gates only the macro write.
     - Bench run ``bank_spacing`` (a final snapshot hits a word one cycle
       before the next period's clear).
   * - DR-25
     - The sections did not say how long the raw buffer stays unchanged after
       the readout's start token.
     - Moderate
     - A final snapshot is issued only while the raw buffer is free, so the
       raw buffer is not written again until the scaler has read it.
     - Bench run ``bank_spacing`` (final snapshots back to back, of one
       context and of different contexts).
   * - DR-26
     - A clear is a first hit in a first snapshot. A configuration changed in
       mid-period would add a new lag's first hit to an old sum.
     - Minor
     - No change: a context's period takes its configuration when its first
       snapshot is issued, so an update changes it from its next period on.
     - Bench run ``control``.
   * - DR-27
     - "Within five cycles" of the write port could be counted to the write
       edge, which is the sixth.
     - Minor
     - The product drives port B in cycle ``t+5`` and is written at the edge
       that ends that cycle.
     - Specification text.
   * - DR-28
     - A core reset inside the macro's setup window at the write port can
       corrupt the word being written.
     - Minor
     - No change: a core reset ends every running period, and the next
       period's first snapshot clears every word before it is read.
     - Bench run ``bank_reset`` (core reset 0 to 8 cycles after the last beat
       of a final snapshot, then bit-exact matrices).
   * - DR-29
     - The loop estimate did not say whether derate and uncertainty were in
       it.
     - Minor
     - No change: with them, 4.6 x 1.05 + 0.22 = 5.05 ns against 7.272 ns.
     - Setup at slow in the run of record.
   * - DR-30
     - The readout text said that a chained hole waits until the hole before
       it reaches stage 8, and gave 477 cycles for 47 of them. A dropped hole
       returns every four cycles, so it passes stage 2 one, five or nine
       cycles after its end, never six, and the text did not say when
       pass 2 starts.
     - Minor
     - Text corrected: pass 2 starts once pass 1 has left stage 2, and a
       chained hole passes nine cycles after the hole before it. The 477
       cycles are the RTL's own count.
     - ``make scaler-cycles`` (58, 112 and 477 cycles).
   * - DR-31
     - With a chain of 47 holes the readout takes about 477 cycles, longer
       than a matrix's 312. A context of 15 snapshots then waits for the raw
       buffer at each final snapshot, and the input runs at about 34 cycles
       a snapshot instead of 26.
     - Moderate
     - No change to the function. The weight word defines ``lo`` and ``hi``
       as present lags, and such tables take at most 62 + 47 + 4 = 113
       cycles, reached by 47 holes ending on lag 47, the only present lag
       (the specification, section 4.3). The
       interface now states that a hole end on another hole is allowed but
       costs about eight cycles a link and can set the matrix rate. The
       previous RTL took the same 476 cycles, so the lookup stage did not
       cause it.
     - ``make scaler-cycles`` (113 cycles for table
       ``holes_47_ends_47``, 110 for ``holes_48_ends_zero``); bench run
       ``workload`` (312 cycles a matrix).
   * - DR-32
     - The threshold of "fewer than 19 snapshots" left out the final
       snapshot's issue and its way to the raw buffer, and gave no two-lane
       figure.
     - Minor
     - Text corrected to about 20 snapshots with three lanes and 14 with two.
     - Specification text.
   * - DR-33
     - A ring access in a dropped hole's issue cycle makes its return five
       cycles, not four, and the cycle figures did not say that they assume
       no ring access.
     - Minor
     - Text states that a ring access holds stage 0 only and that the
       figures are without ring accesses. Values are unchanged.
     - Bench run ``weight_port`` (ring accesses while the scaler reads, 27
       of them in a dropped hole's issue cycle); run b03.

   * - DR-34
     - The macro-enable table enabled port B for a product in B4, while the
       word is written from ``W1`` at the end of ``t+5``. Read literally, a
       lone product writes a stale word in ``t+4`` and never its own sum.
     - Moderate
     - Text corrected to the ``W1`` stage. The RTL registers the enable into
       that stage and was not changed.
     - Bench runs ``bank_spacing`` and ``workload``, bit-exact on the RTL
       and both netlists.
   * - DR-35
     - The workload shares of the two tables did not fit one another (the
       scaler's gate at the weight table's 0.07 although it is open longer
       than the table is read) and sat below a bound worked from the full
       input rate and 16-snapshot periods. Port B's 1.000 ignored skipped
       writes.
     - Moderate
     - The shares are measured, not bounds, and the text now says so. They
       are taken again from the activity of the gated netlist's power
       check, and the port B share is the measured one of that window.
     - ``make gate-shares`` on the release 1.2 power check.
   * - DR-36
     - "Status request idle" read as true in every cycle without a copy, so
       the status gate would be open nearly always and save nothing.
     - Minor
     - Text corrected: the load condition holds only in the one cycle
       before the request rises, as the RTL has it. The gate stays.
     - ``make gate-shares``; bench run ``ring_reset`` (status read-back).
   * - DR-37
     - The raw-buffer read registers' row gave "scaler running" as the
       enable. Built as "phase is pass 1 or 2", lag 47 would be scaled from
       an earlier lag's word, since it reaches stage 3 after pass 1 ends.
     - Minor
     - Row corrected to the scaler gate's enable, which the RTL uses.
     - Bench runs ``workload`` and ``weight_port``, bit-exact.
   * - DR-38
     - The table gave "about 620" bank registers without "each", and
       "every" to free groups that have load enables.
     - Minor
     - Wording corrected.
     - Specification text.
   * - DR-39
     - A ring read of the weight table while the scaler is idle would
       return the previous word if its capture register were behind the
       scaler's gate. Likewise a hole issued again at the end of pass 2
       would be lost if pass 2 ended at its first issue.
     - Serious if so, not found
     - No change. The capture register is on the free tree, and pass 2 ends
       only with no hole pending and stages 0 to 8 empty. The text now
       says both.
     - Bench runs ``weight_port`` (ring reads while the scaler reads and
       idles) and ``workload``.
   * - DR-40
     - By hand, the 46-hole table takes 110 cycles under the stated pass 2
       start rule, against the 112 that the specification gives.
     - Minor
     - Text corrected, RTL unchanged. A cycle trace gives 112, with the
       drop rule and stage timing as stated. Pass 2 begins in the cycle
       after lag 47 is first in stage 3, and its first hole is in stage 0
       in cycle 54, not 52. It meets lag 47 in stage 7, is dropped in cycle 56
       and passes stage 2 in cycle 60. A first hole in cycle 52 gives the
       110. The readout section now gives the start by stage and cycle and
       the drop of that hole. The script of ``make scaler-cycles`` now
       compiles the clock-gate cell, which it had lacked since the scaler's
       gate was added.
     - ``make scaler-cycles`` (58, 112 and 477 cycles); run f05.
   * - DR-41
     - A chain of ``sg13g2_buf_8`` repeaters 600 um apart has steps under
       the spacing, so the chain rule cut it to its last buffer. The driver
       then drives 1,800 um, 100 ps slower than the chain, with a 1.2 ns
       edge, and the wire left exceeds the 700 um at which repair must
       buffer.
     - Moderate
     - A chain is cut only where the wire left, from the chain's driver to
       its last buffer, is at most the repeater spacing. The spacing is
       720 um, that of ``sg13g2_buf_8`` in the table.
     - ``flow/chains.tcl``; run r49 (chains cut at each stage in its logs).
   * - DR-42
     - Families that exist at drive 1 alone (xor2, o21ai, a22oi and others)
       stayed at drive 1 up to 300 um under "its strongest cell". An
       ``sg13g2_xor2_1`` on 290 um and four inputs takes 0.79 ns with a
       0.89 ns edge, against 0.31 ns with an ``sg13g2_buf_2`` beside it.
     - Moderate
     - A drive-1 cell with no stronger twin gets a buffer of the least
       drive beside it from 100 um. ``make repeater-table`` gives the
       length from which the buffer pays for each such family (60 to
       130 um, 200 for ``mux4`` and 250 for ``buf_1``).
     - ``flow/drivers.tcl``; run r49 (drive-1 cells on long nets in its
       logs).
   * - DR-43
     - "Every bit of the subtracted product enters inverted" also inverts
       its negative-weight bits, which must enter true. Read so, ``a = b =
       0`` gives an imaginary part of 8,384,512.
     - Minor
     - Text corrected: in the subtracted product a bit enters inverted when
       its weight is positive and true when it is negative. The RTL did so.
     - Bench, every run, on the RTL and both netlists (run r48).
   * - DR-44
     - The lane's register count could not be checked: the side-band was
       given as 17 bits without widths, and the nine constant carry bits
       depend on a row order that the text did not give.
     - Minor
     - The side-band widths, the row order and the grouping of each level
       are now given, with the count that synthesis reports.
     - ``make cell-table`` of run r49.
   * - DR-45
     - "0.007 ns at fast" for the shift-mode removal check had no sign, and
       the check was said to depend only on the synchronizers' clock
       arrival.
     - Minor
     - The figure is given as a slack, and the terms of the check are
       named.
     - Runs r47 and r49, removal in mode ``shift`` at fast.
   * - DR-46
     - The flags are not tied to a matrix. A host that reads status, then
       clears, loses an event that falls between its capture and its
       update, and a flag read after several matrices can't say which one
       was limited.
     - Serious
     - No change to the hardware: the flags keep the sticky errors' rules.
       The interface states that they report a limit since the last clear,
       and the window between a read and a clear.
     - Bench run ``status_clear`` (clears with and without an event in the
       update's cycle).
   * - DR-47
     - The draft said that the ring's first copy after a ring reset shows
       the flags again. That copy holds ``status_hold`` as last loaded,
       which can be older than the ring reset.
     - Moderate
     - Text corrected to the rule of section 3.4: zero at the 3rd to 5th
       ring edge, a whole but possibly old copy at the 6th to 11th, and
       current flags from the 12th.
     - Bench run ``status_clear`` (captures at the 3rd and 6th ring edge
       after a ring reset with both flags set).
   * - DR-48
     - After a core reset the 13-cycle row of section 3.4 named
       ``reset_seen`` and the enable but not the flags, which read 0 then.
     - Minor
     - The row names both flags.
     - Bench run ``status_clear`` (core resets with limited sums in the
       bank pipeline and limited values in the scaler pipeline).
   * - DR-49
     - Stale text: "stays set until cleared" with no clear rule, status
       registers of 43 bits, the reset table and the gate table without
       the new registers, and "the ECO sizes only" for every ECO.
     - Minor
     - Text corrected in sections 3.1, 3.3, 3.5, 4.5 and 6.3.
     - Specification text.
   * - DR-50
     - The draft took each bank's flag from the loop's one saturation
       select. In release 1.3's netlist the limit condition is four nets a
       bank (upper and lower, real and imaginary), some in complement
       form and some already at the Liberty's fanout limit of 8.
     - Minor
     - The ECO finds the four nets by simulating the final netlist
       (``eco/status_flags/taps.py``) and reads each through a buffer of
       its own (an inverter where the net carries the complement) on a net
       of its buffer tree that has room. A layout that wired the nets
       straight to the OR gate (run r53) took 139 ps from bank 2's loop on
       the ECO's own extraction. With the buffers (run r54) the loop lost
       94 ps there, and sign-off read +0.478 ns on the new bank 2 path, the
       block's worst. The stage logs each loop's setup slack before and
       after.
     - ECO stage of runs r53 and r54, loop slack lines in their logs.
   * - DR-51
     - The nearest leaves of the free-running core clock with room for a
       sink lay about 230 um from bank 0's loop registers and 190 um from
       the scaler's last stage, so the event registers would have taken
       long clock wires.
     - Minor
     - The event registers sit on the bank's and the scaler's gated
       clocks, whose leaves lie beside them. Each gate is still open in
       the cycle after an event (a bank's product is then in B4, and the
       scaler's pass has not ended), so the register loads a zero before
       its clock stops.
     - Bench runs ``status_sum``, ``status_output`` and ``status_clear``
       (flags cleared after traffic has stopped); ``equiv`` of run r54.
   * - DR-52
     - Software can't tell release 1.3 from 1.4 by status, because the
       flags read 0 in both until a value is limited.
     - Minor
     - Not adopted: bit 45 must stay zero and no port or segment changes.
       The integration notes name the release that has the flags.
     - None.
   * - DR-53
     - Scan enable and reset nets have no room for a spare flip-flop: 1,556
       of the 1,557 nets that reach ``SCE`` pins carry eight loads, and 627
       of 1,343 buffered reset nets do. The first spare flip-flop put to
       use would give its scan enable net a ninth load.
     - Serious
     - The use rules of section 5.1: ``SCE`` through the group's
       ``sg13g2_buf_4`` put into the nearest scan enable net, which takes
       one of its loads and keeps the count, and ``RESET_B`` only to a
       reset net with room.
     - Metal-only trial of run r56 (a spare flip-flop joined by these
       rules), its ``frozen`` check and the scan-shift check.
   * - DR-54
     - The clock rule named the nearest leaf of the domain. At bank 1's
       group that is a raw-buffer word gate's leaf 8 um away, open in 0.1%
       of cycles, while bank 1's own gate's nearest leaf with room is 85 um
       away. The room figure counted every clock net, not the leaves.
     - Serious
     - ``CLK`` only to a leaf of the same clock-gate branch as the registers
       that the flip-flop works with.
     - Metal-only trial of run r56.
   * - DR-55
     - A new sink slows its whole leaf: at bank 0's ``sum_imag[27]`` the
       nearest leaf with room is 182 um away, and the added 39 fF slows
       its buffer by about 49 ps for all five sinks, and passes the leaf
       span of section 3.4.
     - Serious
     - ``CLK`` only to a leaf whose buffer lies within 30 um (about 11 ps);
       farther, the fix needs new placement. Every use is followed by the
       whole sign-off at both corners.
     - Metal-only trial of run r56.
   * - DR-56
     - Dropping a lattice point within half a pitch of an anchored group
       leaves places up to (370 + d)/2 um from every group, 270 um in a
       worked case beside the scaler's group.
     - Serious
     - After the lattice and the anchors, a group is added at the standard
       cell farthest from every group until every cell lies within 185 um
       of a group's place. The reach is measured on the layout.
     - ``make spare-reach`` on runs r56 and r57, and its self-test with a
       group taken out.
   * - DR-57
     - A lattice point moved off a macro leaves the far side uncovered: a
       place just north of bank 0's real macro lay 225 um from every group.
     - Serious
     - As DR-56.
     - As DR-56.
   * - DR-58
     - The anchored bank groups were placed at the channels' west mouths,
       but the loop registers spread 640 to 780 um along each channel. A
       loop fix through a group adds 0.53 to 0.59 ns against under 0.5 ns
       of loop slack.
     - Serious
     - The bank groups sit at the centre of their loop registers, and
       section 5.1 states that the loops and the lanes cannot be fixed with
       spares.
     - Group places of run r56 (spare list).
   * - DR-59
     - The wire into a spare extends a net that its own driver must drive:
       a drive-1 register on a 200 um net tapped 200 um away gives about
       490 ps of slew against 300 ps.
     - Serious
     - A net is tapped only while its length plus the added wire stays
       within its driver's 300 ps length of section 6.3, or through the
       group's ``sg13g2_buf_4``.
     - None by a run: a rule of the use procedure.
   * - DR-60
     - The hand-off had no place for the spare list, and a spare flip-flop
       put to use lengthens its chain, which the integration notes give.
     - Minor
     - A section of the integration notes on the spares and the list view
       (``make handoff``), and every use issues the views and chain
       lengths again.
     - ``make handoff-check`` (list against layout) in run r57.
   * - DR-61
     - Bit 45 of the holding register is a spare flip-flop whose name is not
       ``u_control.status_hold``, so its crossing to the ring's copy
       matched no crossing entry (run r58, ``unlisted/func``).
     - Serious
     - The qualified crossing of ``u_control.status_hold`` names
       ``spare_g22_flop0`` as well. It loads on the same ``status_load``
       edge as the other bits.
     - ``crossings`` of the flag's configuration, runs r60 and the release
       run.
   * - DR-62
     - The detailed router used Via4 and Metal5 for a changed net and moved
       two other nets onto Metal5 (run r58), so the upper masks changed.
     - Serious
     - The change's guides end at Metal4, and every other net loses its
       guides before detailed routing, so that only the changed nets are
       routed (``eco/spares/metal.tcl``). ``[frozen]`` holds Via4 and every
       layer above.
     - ``frozen`` with ``layers``, runs r60 and the release run.
   * - DR-63
     - ``snap_valid`` now reaches a register through four gates and 830 um
       of wire, against the promise of at most one gate; its setup arc
       grows by about 0.6 ns, and the plan's estimate left out the
       existing hold delay cell and buffer on that input.
     - Moderate
     - The interface and integration notes state the exception, and section
       5.2 gives the measured slack. Registering ``snap_valid`` first would
       need a flip-flop and move the flag by a cycle.
     - ``slack`` and the hand-off Liberty of the release run.
   * - DR-64
     - The ring-capture tap ``net21939`` (six loads) rose from 179 to
       368 ps of slew and ``_070661_`` from 126 to 327 ps, past the 300 ps
       bound of section 6.3, while the room rule by length admitted them.
     - Moderate
     - The capture is taken from ``net2``, the output of ``ring_capture``'s
       input buffer (``sg13g2_buf_4``). ``_070661_`` stays, listed in
       section 5.2 with its slew, because no spare lies nearer
       ``ring[45]``.
     - ``electrical`` of run r60.
   * - DR-65
     - Interface section 1.1 let a half be free once its snapshot had been
       issued and left out the look-ahead drop, so a host reading it would
       expect no flag while the first half's issue runs.
     - Moderate
     - Section 1.1 keeps a half full until the last cycle of its issue and
       lists the look-ahead drop.
     - Bench runs ``held_workload`` and ``held_resets``.
   * - DR-66
     - Two new shift links joined flip-flops on different leaves, against
       the plan's statement that every link stays on one leaf.
     - Minor
     - The g22 flip-flop is stitched between ``status_hold[40]`` and
       ``status_hold[35]``, and the g04 flip-flop between
       ``status_copy[19]`` and ``status_copy[20]``, each pair on the
       spare's own leaf.
     - ``slack`` in mode ``shift`` and the scan-shift check, run r60.
   * - DR-67
     - Six nets run past the reach or the drive-1 length without being
       listed, and the 30 um clock rule did not say how it is measured.
     - Minor
     - Section 5.2 lists every new or tapped net with its length and slew,
       and measures the clock rule between cell centres, Manhattan.
     - Run r60.
   * - DR-68
     - An event and a clear in one cycle are not told apart from events in
       the following cycles at the ports, so a clear-wins priority in the
       RTL would pass every bench run.
     - Minor
     - A property of the patched RTL (``eco/input_held/priority.sv``),
       proved by SymbiYosys for ``input_held``, ``sat_output`` and
       ``sat_sum``: with a clear and an event in one cycle the flag is 1
       after it, with a clear alone 0, and otherwise it holds or sets.
       ``equiv`` proves the layout equal to that RTL.
     - ``make held-priority`` in continuous integration, and
       ``held-priority-selftest``, which must see ``set_wins`` fail on a
       copy of the RTL whose clear wins.
   * - DR-69
     - OpenROAD's ``check_antennas`` reads only a block pin's gate and
       diffusion areas. A pin of gate area 0.1807 um2 with a 100 um chip
       wire and ``ANTENNAPARTIALMETALAREA 100`` is not flagged at a true
       ratio of 664, so the chip's checker allows 200 times the gate area
       of its own wire on top of the block's.
     - Serious
     - The abstract keeps the partial areas for checkers that read them,
       and integration notes sections 10.5 and 12 give the rule that the
       chip must keep for the block's own metal, with the longest chip
       wire per layer for the smallest gate area.
     - Chip trial (``make chip-trial``), run r65.
   * - DR-70
     - Summing every gate and diode on the net, whatever layer joins it,
       overstates the protection: an input that reaches a flip-flop on
       Metal2 and 19 gates only through Metal5 would be written as
       3.54 um2 against 0.109 um2 while Metal2 to Metal4 are made.
     - Serious
     - The generator walks each pin's wire layer by layer and writes the
       gate area joined at the lowest layer where a gate is joined, with
       only the diffusion joined by then, and names that layer. On release
       1.6's layout every pin's loads join at one layer, so the written
       areas equal the whole net's.
     - ``make handoff-check`` (``lef_antenna_gate``,
       ``lef_antenna_diffusion`` against the netlist), run r66.
   * - DR-71
     - The planned test top put every port 300 um from the block, so the
       plain routes already broke the ratio on every input under 0.30 um2,
       and the long-wire case proved nothing.
     - Serious
     - The test top keeps its ports close to the block, the plain top
       must pass ``check_antennas``, and the long wire is laid on Metal2 at
       0.9 and 1.1 times the admitted length. An output case shows that
       the block's diffusion is read.
     - Chip trial, run r65.
   * - DR-72
     - The kit's filler fills only inside a seal ring (``EdgeSeal``),
       which a block lacks, so it places nothing, and its ``no_topmetal``
       switch drops TopMetal1 and TopMetal2 together.
     - Serious
     - The trial gives its copy of the stream a temporary ring and a
       TopMetal2 no-fill box, and removes both after filling. It fails
       unless every filled layer gains fill shapes.
     - Fill trial (``make fill-trial``), run r64.
   * - DR-73
     - The SRAM layouts carry no no-fill marker, so the filler would place
       fill inside the macros on Metal1 to Metal4.
     - Moderate
     - No-fill boxes over every SRAM on Activ, GatPoly and Metal1 to
       Metal4 in the copy, and a count of fill inside the SRAMs, which must
       be 0.
     - Fill trial, run r64.
   * - DR-74
     - Grounded fill bounds setup, not hold, because floating fill couples
       in series and a hold path can gain less delay than its clock.
     - Moderate
     - Hold with fill is judged as the worse of the unfilled and the
       grounded run, and integration notes section 8 says so.
     - Fill trial, run r64.
   * - DR-75
     - A configuration that keeps every layer cannot take the metal fix
       that a marker in the project's wiring would need.
     - Moderate
     - The extra rules ran first, on the unchanged layout. Had they
       found a marker, the fix and its configuration's frozen layers
       would have followed specification section 5.2.
     - Extra rules, run r62 (no marker).
   * - DR-76
     - The density deck clips its windows to the block's outline, so a
       windowed result at the block's edge says nothing of the chip's
       windows that straddle it.
     - Minor
     - Every density figure of the block is a measurement, and the
       integration notes give the chip's own check as the verdict.
     - Density run r63.

3 Found sound
=============

The bank bypass over ``A``, ``W1`` and ``W2`` covers the three unseen writes.
Bank words fit in 256 at both lane counts. Well-formed sums can't saturate
(12 pairs x 16 snapshots x 2^23 is below 2^31), and a schedule with all
products on one lag reaches saturation. A matrix is 312 beats. Macro reads
take 5.25 to 5.5 ns at slow, leaving about 0.8 ns with no logic before the
capture register. 251 north pins and 27 west pins fit their edges.

In the spare cells, the review found sound the tie count (34 inputs, five
tie cells at eight, in the mix reviewed), the resting level of every
output, the pin names, the leakage, the area and counts, the reach table, the cover
of the undisturbed lattice, and the shift hold of a spare flip-flop
stitched ahead of a register on its own leaf. It did not count the free
routing tracks around the groups.