.. ============================================================================
.. interface.rst  -  ports, tables and control registers of flinders-cov
.. ============================================================================

============================
flinders-cov interface
============================

This document gives what is seen at the ports and in the control ring of
flinders-cov, fully enough to verify the block from. The function behind the
ports, the clocks and the resets are given in the flinders-cov specification.
Its section numbers are cited below as "the specification, section N".

1 Ports
=======

All ports are listed below by interface. Every data input meets a register
through at most one gate, and every output comes from a flip-flop.
``snap_valid`` is the one exception since release 1.6: it also feeds the
input-held flag through four gates (section 3.7).

.. table:: Ports

   ================  ===  =====  =====  ====================================================
   Port              Dir  Width  Clock  Function
   ================  ===  =====  =====  ====================================================
   ``clk``           in   1      --     core clock
   ``rst_n``         in   1      --     core reset, low active, asynchronous assertion
   ``snap_valid``    in   1      clk    snapshot beat valid
   ``snap_ready``    out  1      clk    snapshot beat accepted (from a flip-flop)
   ``snap_first``    in   1      clk    first beat of a snapshot
   ``snap_ctx``      in   4      clk    context, sampled with ``snap_first``
   ``snap_data``     in   96     clk    four elements of the snapshot
   ``mat_valid``     out  1      clk    matrix beat valid (from a flip-flop)
   ``mat_ready``     in   1      clk    matrix beat accepted (into a skid register)
   ``mat_data``      out  128    clk    four complex entries of the matrix
   ``mat_row``       out  6      clk    row of the beat, 0 to 47
   ``mat_colgrp``    out  4      clk    column group, 0 to 11
   ``mat_ctx``       out  4      clk    context of the matrix
   ``mat_mask``      out  4      clk    lanes on or above the diagonal
   ``ring_clk``      in   1      --     control ring clock, 20 MHz, asynchronous
   ``ring_rst_n``    in   1      --     ring reset, low active, asynchronous assertion
   ``ring_si``       in   1      ring   ring serial input
   ``ring_so``       out  1      ring   ring serial output, launched on the rising edge
   ``ring_capture``  in   1      ring   capture status and read-back
   ``ring_shift``    in   1      ring   shift the ring by one bit
   ``ring_update``   in   1      ring   copy the ring into the update registers
   ``test_mode``     in   1      --     0 in function, 1 in scan; bypasses reset synchronizers
   ``scan_en``       in   1      --     scan shift enable; test enable of the clock gates
   ``scan_in``       in   8      --     scan chain inputs
   ``scan_out``      out  8      --     scan chain outputs (tied low in the RTL)
   ================  ===  =====  =====  ====================================================

1.1 Snapshot input
------------------

A beat is transferred at a rising edge of ``clk`` where ``snap_valid`` and
``snap_ready`` are both high. A snapshot is three beats. ``snap_first`` marks
the first, and ``snap_ctx`` is sampled with it. Beat ``k`` carries elements
``4k`` to ``4k+3``. Element ``4k+m`` lies in bits ``24m+23:24m``, with I in the
low 12 bits and Q in the high 12 bits, both two's complement.

The beat rules are as follows.

* A beat with ``snap_first`` high starts a snapshot. If a snapshot was partly
  received, its beats are discarded and the sticky error ``err_beat`` is set.
* A beat with ``snap_first`` low, while no snapshot is partly received, is
  discarded and sets ``err_beat``. After a core reset, beats are therefore
  dropped until a first beat arrives.
* A first beat with a context at or above the context count is accepted, its
  snapshot is discarded and not counted, and ``err_context`` is set. With
  ``LANES`` = 3 every
  4-bit context is valid.
* A snapshot whose third beat is accepted is stored, and the counter
  ``snapshots`` counts it.

``snap_ready`` is low while the core is in reset, while the engine is
disabled, in the cycle after an update is applied, and while both halves of
the snapshot buffer hold stored snapshots that have not yet been released.
A half stays full until the last cycle of its snapshot's issue. It is also
low for one cycle when one half is full and the beat at the pins could
complete a snapshot into the other. The sender must not assume any other
pattern. The status flag ``input_held`` records a beat offered while both
halves are full (section 3.7).

1.2 Matrix output
-----------------

A beat is transferred at a rising edge of ``clk`` where ``mat_valid`` and
``mat_ready`` are both high. While ``mat_valid`` is high and ``mat_ready`` is
low, every ``mat_*`` output holds its value.

A matrix is sent as the upper triangle of ``R``, row by row. Row ``r`` is sent
as column groups ``floor(r/4)`` to 11, so one matrix is 312 beats. In the beat
for row ``r`` and group ``g``, lane ``k`` (``k`` = 0 to 3) carries column
``c = 4g + k`` in bits ``32k+31:32k``, with I in the low 16 bits and Q in the
high 16 bits. ``mat_mask[k]`` is set where ``c >= r``, and the lane then carries
``u(c - r)``, the lag value of the specification, section 4.3. A lane with ``mat_mask[k]`` clear
carries zero. ``mat_ctx`` is the context of the matrix, and every beat of a
matrix carries it.

Matrices are sent in the order in which their final snapshots were issued,
which is the order in which those snapshots were stored. With ``mat_ready``
held high, the beats of one matrix follow on consecutive cycles. A core reset
ends a matrix in flight, and the next matrix starts at row 0, column group 0.

1.3 Control ring
----------------

The ring is a chain of segments between ``ring_si`` and ``ring_so``, all
clocked by the rising edge of ``ring_clk``. Each segment has a shift register,
and the writable segments also have an update register. The ring behaves like
the data register of IEEE 1149.1 in its capture, shift and update states (JTAG
technical overview, Boundary Scan and Test Access Port Controller), with the
three operations selected by level inputs instead of a state machine.

The ring is one shift vector ``RING[N-1:0]``. ``RING[0]`` drives ``ring_so``
through no logic, and ``ring_si`` enters at ``RING[N-1]``. At each rising edge
of ``ring_clk`` outside ring reset, exactly one of the following happens, in
this order of precedence.

.. table:: Ring operations

   ================  ===================================================================
   Input high        Action at the rising edge
   ================  ===================================================================
   ``ring_capture``  ``RING`` is loaded with status and read-back values (section 3.2)
   ``ring_shift``    ``RING <= {ring_si, RING[N-1:1]}``
   ``ring_update``   the update registers load ``RING`` and an update handshake starts,
                     if it is idle; otherwise nothing is loaded and ``lost`` is set
   none              nothing
   ================  ===================================================================

A host therefore shifts a frame in with bit 0 first. After ``N`` shifts, the
frame is in place, and the ``N`` bits that left ``ring_so`` are the values of
the last capture, bit 0 first. The host samples ``ring_so`` against the 25 ns
output budget of the limits.

2 Tables
========

2.1 Schedule table
------------------

The schedule table is a single-port 256 x 64 macro. Each word is one issue
beat, with one lane slot for each lane. Lane ``k`` uses bits ``16k+15:16k``.
Lanes at or above ``LANES`` are ignored, and bits 63:48 are ignored.

.. table:: Schedule lane slot (16 bits, lane ``k`` at bit ``16k``)

   =====  ========  =========================================================
   Bits   Field     Meaning
   =====  ========  =========================================================
   0      valid     the lane carries a product in this beat
   4:1    i         first element, 0 to 11; 12 to 15 select a zero element
   8:5    j         second element; the product is ``x_i * conj(x_j)``
   13:9   slot      slot in the lane's bank
   14     first     first product of this slot in the snapshot
   15     last      last product of this slot in the snapshot
   =====  ========  =========================================================

A product whose slot is at or above ``SLOTS`` is dropped and sets the sticky
error ``err_slot``. The table is written and read only through the ring.

2.2 Weight table
----------------

The weight table is a single-port 256 x 32 macro. Word ``64*cfg + lag`` holds
the readout rule of lag ``lag`` (0 to 47) of configuration ``cfg``. Words with
a lag of 48 to 63 are not read. Bits 31:30 give the kind of the word.

.. table:: Weight word (32 bits)

   =======  ==========  =========  ================================================
   Kind     Bits 31:30  Field      Meaning
   =======  ==========  =========  ================================================
   absent   0 or 3      --         the lag is outside the span, and reads zero
   present  1           15:0       ``r``, unsigned Q1.15 reciprocal (1.0 is 0x8000)
                        17:16      bank
                        22:18      slot
   hole     2           5:0        ``lo``, lower present lag
                        11:6       ``hi``, upper present lag
                        19:12      ``f``, 8-bit fraction
   =======  ==========  =========  ================================================

A present word whose bank is at or above ``LANES``, or whose slot is at or
above ``SLOTS``, reads zero and sets ``err_slot``. Unlisted bits are ignored.

A hole's ``lo`` or ``hi`` may also name another hole. An earlier hole is
then read as interpolated, and a later one as zero. The readout stays within the 312 cycles of a matrix
while the ends are present lags. Each hole whose end is the hole just before
it adds about eight cycles, so a long chain of such holes makes the readout,
and not the stream, set the matrix rate.

2.3 Configuration and context table
-----------------------------------

Each configuration ``c`` has a base word ``base[c]`` and a beat count
``count[c]``. Its snapshot issue reads the schedule words ``base[c]``,
``base[c]+1`` and so on, modulo 256, for ``max(count[c], 1)`` beats. A count of
1 to 78 covers every configuration, so configurations of any balance can be
packed into the 256 words.

Each context ``x`` has a configuration number ``cfg[x]``, a length code
``len[x]`` and a starting count ``start[x]``. Length codes 0 to 4 give a period
of ``2^len`` snapshots, and codes 5 to 7 act as 4 and read back as written.
The starting count is loaded
only when the enable rises. A context whose start is not 0 then runs a short
first period, which sends no matrix, and its later periods start at count 0
(the specification, section 4.1).

3 Control
=========

3.1 Ring segments
-----------------

The segments lie in ``RING`` from ``ring_so`` upward in the order of the
table below. ``NCTX`` is the context count.

.. table:: Ring segments

   =============  ==========  ==============  ===========================================
   Segment        Bits        Width           Update register
   =============  ==========  ==============  ===========================================
   status         47:0        48              none (read only)
   access         122:48      75              yes
   control        130:123     8               yes
   configuration  190:131     60              yes
   context        190+9*NCTX  9 x NCTX        yes
                  :191
   =============  ==========  ==============  ===========================================

The fields of each segment are given below, counted from the segment's bit 0.

.. table:: Status segment (capture only)

   =======  ==================  ===============================================
   Bits     Field               Meaning
   =======  ==================  ===============================================
   15:0     ``snapshots``       stored snapshots, modulo 2^16
   31:16    ``matrices``        matrices whose last beat was sent, modulo 2^16
   32       ``err_beat``        sticky: beat out of sequence
   33       ``err_context``     sticky: context at or above the context count
   34       ``err_slot``        sticky: slot or bank out of range
   35       ``err_refused``     sticky: table write or update refused
   36       ``reset_seen``      a core reset has occurred since the last update
   40:37    ``in_use``          configurations in use, bit 37+c for
                                configuration c (section 3.5)
   41       ``enabled``         the engine's enable
   42       ``status_valid``    1 in every status copy, 0 before the ring's first
                                copy after a ring reset
   43       ``sat_output``      sticky: the readout limited an I or Q value to
                                16 bits
   44       ``sat_sum``         sticky: a bank limited a real or imaginary lag
                                sum to 32 bits
   45       ``input_held``      sticky: a snapshot beat was offered while both
                                halves of the snapshot buffer were full
                                (section 3.7)
   46       ``lost``            an update arrived while busy (ring domain)
   47       ``busy``            the update handshake is busy (ring domain)
   =======  ==================  ===============================================

.. table:: Access segment

   =======  ==========  ==========================================================
   Bits     Field       Meaning
   =======  ==========  ==========================================================
   1:0      command     0 none, 1 write, 2 read, 3 none
   2        table       0 schedule, 1 weight
   10:3     address     word address
   74:11    data        write data; the weight table takes bits 42:11
   =======  ==========  ==========================================================

On capture, the access segment returns the last access: bits 1:0 hold 0 (no
access, section 3.3), 1 (done) or 2 (refused), and the table, address and
data fields hold that access's table, address and word (read data for a
read, the word of the write for a write, done or refused, zero-filled above
bit 31 for the weight table).

.. table:: Control segment

   =====  ================  ==================================================
   Bits   Field             Meaning
   =====  ================  ==================================================
   0      ``enable``        the engine accepts snapshots
   1      ``clear_errors``  clear the sticky errors, the saturation flags and
                            ``input_held`` when this update applies
   7:2    --                ignored
   =====  ================  ==================================================

The configuration segment holds ``base[c]`` in bits ``15c+7:15c`` and
``count[c]`` in bits ``15c+14:15c+8``. The context segment holds, for context
``x``, ``cfg[x]`` in bits ``9x+1:9x``, ``len[x]`` in bits ``9x+4:9x+2`` and
``start[x]`` in bits ``9x+8:9x+5``.

3.2 Capture
-----------

Capture loads every segment from status and read-back values. Status comes
from the ring's status register at every capture. The read-back segments are
loaded only while the update handshake is idle, and hold zero while it is
busy. The sources are given below.

.. table:: Capture sources

   =============  ===============================================================
   Segment        Loaded from
   =============  ===============================================================
   status         bits 45:0 from the ring's status register (section 3.4);
                  ``lost``, ``busy``
   access         the last access, while the update handshake is idle
   control        zero
   configuration  the applied configuration, while the update handshake is idle
   context        the applied context table, while the update handshake is idle
   =============  ===============================================================

A capture clears ``lost`` after loading it.

3.3 Handshake and update
------------------------

An update crosses into the core by a four-phase request and acknowledge
handshake with two-flop synchronizers, the update handshake. ``busy`` is high
from the update until the ring has seen the acknowledge fall. The core
handles a request as follows.

1. It sees the request at the third rising edge of ``clk`` after the update
   edge (the fourth when the synchronizer resolves late), and from then
   starts no issue until the update has applied. It waits for a boundary
   between two snapshot issues, and holds the next issue there for three
   cycles.
2. In the second of these cycles it performs the table access of the update,
   records it as the last access, and applies the control, configuration and
   context fields, all at once.
3. It raises the acknowledge, and lowers it once the request has fallen.

The access fields show this update's own access. An update whose command is
none leaves the last access as it was, except the first update after a core
reset, which sets the access segment to zero. A sticky error set by the update
itself (a refused write), or by an event in its cycle, stays set even when
the update clears the errors, and shows in the status copies that follow. An
enable that rises takes the start counts of the same update. An enable that
falls stops only the input: stored snapshots are still issued, and running
periods stay running. A snapshot partly received when the enable falls is
kept, and its later beats are accepted once the enable rises again. If a
ring reset withdraws the request before the core has applied it, nothing of
the update is applied and no acknowledge is raised. An update applies to every snapshot issued after it, and to no
snapshot before it. The host can read the read-back segments only through an
update followed by a capture, so the values read are never torn.

3.4 Status copy
---------------

Status reaches the ring's status register by a status copy of its own, a
second four-phase handshake that repeats every six cycles of ``ring_clk``
without any action of the host (the specification, section 3.3). The host
can therefore poll status with capture and shift alone. A copy is never torn,
and ``status_valid`` is 1 in every copy. The status that a capture reads is
given below.

.. list-table:: Status read by a capture
   :header-rows: 1
   :widths: 45 55

   * - Capture
     - Status read
   * - In steady operation
     - That of a core clock edge no more than 9 cycles of ``ring_clk`` before
       the capture edge.
   * - At the 3rd to 5th rising edge of ``ring_clk`` after ``ring_rst_n``
       rises
     - Bits 45:0 zero, with ``status_valid`` 0. ``busy`` and ``lost`` as in
       steady operation.
   * - At the 6th to 11th edge after ``ring_rst_n`` rises
     - A whole copy, which can be older than the ring reset.
   * - From the 12th edge after ``ring_rst_n`` rises
     - As in steady operation.
   * - 13 cycles of ``ring_clk`` (650 ns) or more after ``rst_n`` rises
     - ``reset_seen`` 1, ``enabled`` 0, both saturation flags 0 and
       ``input_held`` 0, unless an update has been applied since.

A change that an update makes to status, such as the enable, ``reset_seen``
or a cleared error, is therefore seen by every capture 9 ring cycles or more
after the update has applied. A copy taken in the clock cycle in which
``rst_n`` falls can mix values from before and after that reset, and the
next copy is whole.

Reading the sticky errors and clearing them are two operations, so a sticky
error, saturation flag or ``input_held`` set after the capture that the host
read and before the update that clears them is cleared without being seen.

3.5 Configurations in use
-------------------------

Configuration ``c`` is in use while a context has a running period, full or
short, with configuration ``c``, or while the raw buffer holds a final snapshot
of a period with configuration ``c`` that the scaler has not finished. The
following are refused while a configuration is in use, each setting
``err_refused``.

* A schedule write to a word in ``base[c]`` to ``base[c] + max(count[c],1) - 1``
  (modulo 256).
* A weight write to a word ``64*c`` to ``64*c + 63``.
* A change of ``base[c]`` or ``count[c]`` by an update. The other fields of the
  same update apply.

The checks use the in-use state, base and count from before the update. If
either field of a configuration in use would change, both keep their old
values. Reads are never refused. Context fields are never refused, because a
period takes them only at its first snapshot.

3.6 Saturation flags
--------------------

``sat_sum`` is set when a bank limits a real or an imaginary lag sum to
-2^31 .. 2^31-1, that is, when ``sat32`` (the specification, section 4.2)
changes the sum. ``sat_output`` is set when the readout limits the I or the Q
part of a lag value to -32768 .. 32767 (``sat16``, the same document, section 4.3), which
happens only for present lags. A value that reaches a limit exactly sets
neither flag. Every matrix element built from a limited lag value is therefore
covered by ``sat_output``, and every lag sum that was limited at any
snapshot of a period by ``sat_sum``. Both flags are sticky and behave as the
sticky errors do.

The timing of a flag is given below for a bank product that enters its bank
in cycle ``t`` (the bank pipeline of the specification, section 6.1) and for
a lag value in stage 8 of the scaler in cycle ``s``.

.. table:: Saturation flag timing

   ======================================  ===================  ===================
   Item                                    ``sat_sum``          ``sat_output``
   ======================================  ===================  ===================
   Cycle in which the value is limited     ``t+3`` (B3)         ``s`` (stage 8)
   Event cycle                             ``t+4``              ``s+1``
   Flag set at the edge that ends          ``t+4``              ``s+1``
   First ``status_hold`` load showing it   end of ``t+5``       end of ``s+2``
   ======================================  ===================  ===================

An update with ``clear_errors`` that applies in cycle ``u`` clears a flag whose
events all lie in cycles before ``u``. An event in cycle ``u`` or later sets
the flag again at the end of its cycle, so an event in the update's own cycle
stays set. The status copies then show the flag as for any change of status
(section 3.4): a capture 9 ring cycles or more after the end of the event
cycle, or after the update that cleared it, reads the new value.

The flags tell that a value was limited since the last clear, not which
matrix holds it. A host that needs a flag for each matrix must read and
clear status between matrices, and then loses an event that falls between
its capture and its update (section 3.4).

A core reset clears both flags and every event in the bank and scaler
pipelines, so no value limited before the reset sets a flag after it. A
capture then reads the flags as given for ``reset_seen`` in section 3.4. A
ring reset leaves the flags set in the core. Captures at the 3rd to 5th ring
edge after it read zero in bits 45:0, those at the 6th to 11th edge a whole copy
that can be older than the ring reset, and those from the 12th edge on the
flags as in steady operation.

3.7 Input-held flag
-------------------

``input_held`` is set at the end of every core cycle in which ``snap_valid``
is high while both halves of the snapshot buffer hold stored snapshots that
the issue has not yet released. A snapshot is released at the end of the
last cycle of its issue, so a half stays full from the cycle after its third
beat is stored until its issue ends, however long the issue waits for the
raw buffer or behind an update (the specification, section 4.1).
``snap_ready`` is always low in such a cycle, because it follows the state
of the buffer in the cycle before. The causes of ``snap_ready`` low, and
whether each sets the flag, are given below.

.. list-table:: Cycles with ``snap_valid`` high and ``snap_ready`` low
   :header-rows: 1
   :widths: 45 15 40

   * - Cause of ``snap_ready`` low
     - Sets the flag
     - Note
   * - Both halves full
     - yes
     - Also while the engine is disabled: stored snapshots are still
       issued, and the beat waits on them.
   * - Core reset
     - no
     - The reset empties both halves.
   * - Engine disabled, a half free
     - no
     - The host's own action.
   * - The cycle after an update is applied
     - no
     - The host's own action, one cycle.
   * - One half full, and the beat at the pins in the cycle before could
       complete a snapshot into the other
     - no
     - Costs the sender at most one cycle. If that beat does complete the
       snapshot while the first half is still full, both halves are full
       from the next cycle on, and those cycles set the flag.

Only a beat that starts a snapshot, or a beat that arrives while no snapshot
is partly received, can be held back so: a later beat of a snapshot follows
its first beat, which was accepted into a free half. A sender that offers a
beat only in cycles in which ``snap_ready`` is high never sets the flag, and
loses no cycle against one that holds ``snap_valid`` high. A sender whose
snapshots follow each other at once is held back whenever the engine falls
behind it: when a configuration takes three or more issue cycles a snapshot
(the specification, section 4.4), when period ends come closer than the
readout and the stream allow, or while ``mat_ready`` is low. The flag tells
that the input was paced, not that anything was lost: a beat held back
waits at the pins until it is accepted.

The timing of the flag is given below for an event cycle ``n``, a cycle in
which ``snap_valid`` is high and both halves are full.

.. table:: Input-held flag timing

   ======================================  ========================
   Item                                    ``input_held``
   ======================================  ========================
   ``snap_ready`` in the event cycle       low
   Flag set at the edge that ends          ``n``
   First ``status_hold`` load showing it   end of ``n+1``
   Capture that reads it in any case       9 ring cycles or more
                                           after the end of ``n``
   ======================================  ========================

The flag is sticky. An update with ``clear_errors`` that applies in cycle
``u`` clears it when every event lies in a cycle before ``u``. An event in
cycle ``u`` or later sets it again at the end of its cycle, so an event in
the update's own cycle stays set. No half is released in the cycle in which
an update applies, so a sender that keeps its beat offered in cycle ``u`` is
still held back in ``u+1``, and the flag reads 1 after such an update. An
update that takes the boundary at the end of a snapshot's issue applies
after that snapshot's half is released, so a hold that ended with
the release is cleared. The status copies show the change as for any change
of status (section 3.4).

A host that reads and then clears the flag loses an event that falls between
its capture and its update (section 3.4), as for the other sticky flags.

A core reset clears the flag and empties both halves, so no beat offered
during the reset or after it sets the flag until two snapshots are stored
again. A capture then reads the flag as given for ``reset_seen`` in section
3.4. A ring reset leaves the flag set in the core. Captures at the 3rd to
5th ring edge after it read zero in bits 45:0, those at the 6th to 11th edge a
whole copy that can be older than the ring reset, and those from the 12th
edge on the flag as in steady operation.

4 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says that the order is free, any order gives the
same outputs.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Products on one bank word on consecutive cycles, or 2 to 5 cycles apart
       with empty cycles between
     - Exact. Each product is added as if alone, in issue order (the
       specification, section 4.2).
   * - A final snapshot while the raw buffer is busy
     - Its issue waits until the scaler has finished the previous readout.
       Later snapshots wait behind it, and ``snap_ready`` falls once both
       halves of the snapshot buffer are full.
   * - A table write or read against the schedule reads of the issue
     - The access is made between two snapshot issues. Snapshots issued after
       the update read the new word, and those before it the old word.
   * - A table write or read against the scaler's weight reads
     - The scaler holds for the cycle of the access. A write to the
       configuration that it reads is refused, so one matrix never mixes old
       and new weight words.
   * - An update against a snapshot boundary
     - The update applies between two snapshot issues, ahead of a snapshot
       that is waiting. Every snapshot issued later sees all of it, and none
       issued earlier sees any of it.
   * - A table write, or a change of base or count, to a configuration in use
     - Refused, with ``err_refused`` set. The table and the fields keep their
       values, and the other fields of the update apply.
   * - ``ring_update`` while the update handshake is busy
     - Ignored, and ``lost`` is set.
   * - ``ring_capture`` while the update handshake is busy
     - Loads status, ``busy`` and ``lost``, and zero in every read-back
       segment.
   * - ``ring_capture``, ``ring_shift`` and ``ring_update`` at one edge
     - Capture takes precedence over shift, and shift over update.
   * - A core reset against a pending update
     - The update is applied after the reset ends, again if the core applied
       it before the reset, and ``reset_seen`` then reads 0.
   * - A ring reset against a pending update
     - The core copies the whole update or none of it.
   * - A core reset against a status copy
     - A copy taken in the clock cycle in which ``rst_n`` falls can mix
       values from before and after the reset. The next copy is whole.
   * - A ring reset against a status copy
     - Status bits 45:0 read zero, with ``status_valid`` 0, until the ring's first
       copy, which can hold status from before the ring reset.
   * - A core reset against a partly received snapshot
     - The partial snapshot is discarded. After the engine is enabled again,
       beats are dropped until a first beat arrives.
   * - ``mat_ready`` low during a matrix
     - The ``mat_*`` outputs hold. The scaler waits for a free matrix buffer,
       final snapshots wait for the raw buffer, and the input is held back.
   * - Period ends of several contexts close together
     - Matrices are sent in the order of their final snapshots.
   * - A first beat while a snapshot is partly received
     - The partial snapshot is discarded, ``err_beat`` is set, and the beat
       starts a new snapshot.
   * - A saturation against an update with ``clear_errors``
     - An event in the update's own cycle or later stays set. Earlier
       events are cleared (section 3.6).
   * - A core reset with a saturation flag set, or a limited value in the
       bank or scaler pipeline
     - Both flags are cleared, and no value limited before the reset sets a
       flag after it.
   * - A ring reset with a saturation flag set
     - The flag stays set in the core. Status bits 45:0 read zero until the ring's
       first copy, and every capture from the 12th ring edge after the
       reset shows the flag (section 3.4).
   * - A beat offered while both halves are full, against an update with
       ``clear_errors``
     - An event in the update's own cycle or later stays set. Earlier
       events are cleared (section 3.7).
   * - A core reset while the sender is held back
     - ``input_held`` is cleared and both halves are emptied. The beat
       waits, with ``snap_ready`` low, until an update enables the engine.
   * - A ring reset with ``input_held`` set
     - As for a saturation flag: it stays set in the core (section 3.7).
   * - A status copy against a moving counter
     - The copy holds the count at one core cycle, and is never torn. The
       count seen lies between the sender's own count 9 ring cycles before
       the capture, less one snapshot, and its count at the capture.

5 Host sequences
================

The host programs and reads the engine with ring frames. Each frame is shifted
in with bit 0 first, ``N`` shifts at a time, followed by one update.

1. Write a table word: set the access segment to command 1, the table, the
   address and the data, keep every other writable field at the value that
   the host wants applied, shift the frame in and update.
2. Wait until the update handshake is idle: capture, shift ``N`` bits out,
   and check ``busy``. A handshake takes about 20 cycles of ``ring_clk`` and
   at most one snapshot issue of the core.
3. Read status: capture and shift ``N`` bits out. No update is needed.
4. Read a table word: update with command 2, wait for the update handshake,
   then capture and shift out.
5. Enable the engine: once the tables are written, update with ``enable`` at
   1 and the context table set. The counts start at the start values of that
   update, so a context with a nonzero start sends its first matrix at the end
   of its second period.
6. After a ring reset, the first capture, shift or update acts at the third
   rising edge of ``ring_clk`` after ``ring_rst_n`` rises. Status bits 45:0
   read before the 12th edge can be zero or older than the ring reset.
7. A core reset shows in polled status as ``reset_seen`` 1 and ``enabled`` 0.
   An update with ``enable`` at 1 enables the engine again and clears
   ``reset_seen``.
