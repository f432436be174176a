.. ============================================================================
.. spec.rst  -  flinders-cov block specification
.. ============================================================================

=====================================
flinders-cov covariance engine
=====================================

1 Design
========

flinders-cov is the Toeplitz-averaged covariance engine of the corner-radar
processor. It takes snapshots of a 12-element virtual array from the FFT
stage, forms the 78 element products of each snapshot, and adds each product
into a lag sum of its context. When a context has collected its programmed
number of snapshots, its lag sums are scaled, holes in the co-array are
interpolated, and the 48 x 48 Hermitian Toeplitz matrix is streamed to the
direction-of-arrival solver as its upper triangle.

The block is hardened flat as one level, ``flinders_cov``, on IHP SG13G2. The
core clock runs at 137.5 MHz (7.272 ns) at the slow corner (1.08 V, 125 C)
with on-chip variation, and the control ring runs at 20 MHz, asynchronous to
the core. The chip has one such engine.

The top module has one parameter, ``LANES``. It is built at 3. The RTL also
builds at 2. The sizes that follow from it are given in the table below.

.. table:: Sizes set by ``LANES``

   =======================  ==========  ==========
   Size                     LANES = 3   LANES = 2
   =======================  ==========  ==========
   Product lanes and banks  3           2
   Contexts                 16          10
   Slots per bank           16          24
   Bank words used          256         240
   2P 256x32 macros         6           4
   Cycles per snapshot      26          39
   (balanced)
   Ring length (bits)       335         281
   =======================  ==========  ==========

1.1 Data flow
-------------

The data flow runs one way through the die::

    snap_* pins -> snapshot buffer -> element select -> product lanes -> scatter-add banks
    schedule table -> issue sequencer -> element select, bank word, first and last flags
    banks (last hits) -> raw buffer -> scaler + weight table -> matrix store -> streamer -> mat_* pins
    ring_* pins -> control ring -> handshake -> applied configuration, table access, status

Element positions of the virtual array span 0 to 47, so lags run from 0 to 47.
The hardware never sees positions. A configuration, written by software into
the schedule and weight tables, assigns every product to a bank and a slot and
tells the readout which slot holds which lag.

2 Terms
=======

The following terms are used throughout.

.. table:: Terms

   ==================  ===========================================================
   Term                Meaning
   ==================  ===========================================================
   element             one complex sample ``x_e`` (12-bit I and Q), e = 0 to 11
   product             ``x_i * conj(x_j)`` for one pair (i, j), exact 25-bit I and Q
   bank                scatter-add bank ``b`` of lane ``b``, a real and an imaginary
                       2P 256x32 macro
   slot                a lag sum's place in a bank, 0 to ``SLOTS-1``
   bank word           ``ctx * SLOTS + slot``
   configuration       one of four (0 to 3): a schedule range, a beat count and 64
                       weight words
   period              ``2^L`` consecutive snapshots of one context, summed into one
                       matrix
   first snapshot      the snapshot that starts a period
   final snapshot      the snapshot that ends a period
   update              the copy of the ring's update registers into the core
   ==================  ===========================================================

3 Ports
=======

All ports are listed below by interface. Every data input meets a register
through at most one gate, and every output comes from a flip-flop.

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

3.1 Snapshot input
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
disabled, in the cycle after an update is applied, and while both halves of the snapshot buffer hold stored snapshots
that have not yet been issued. The sender must not assume any other pattern.

3.2 Matrix output
-----------------

A beat is transferred at a rising edge of ``clk`` where ``mat_valid`` and
``mat_ready`` are both high. While ``mat_valid`` is high and ``mat_ready`` is
low, every ``mat_*`` output holds its value.

A matrix is sent as the upper triangle of ``R``, row by row. Row ``r`` is sent
as column groups ``floor(r/4)`` to 11, so one matrix is 312 beats. In the beat
for row ``r`` and group ``g``, lane ``k`` (``k`` = 0 to 3) carries column
``c = 4g + k`` in bits ``32k+31:32k``, with I in the low 16 bits and Q in the
high 16 bits. ``mat_mask[k]`` is set where ``c >= r``, and the lane then carries
``u(c - r)``, the lag value of section 6.3. A lane with ``mat_mask[k]`` clear
carries zero. ``mat_ctx`` is the context of the matrix, and every beat of a
matrix carries it.

Matrices are sent in the order in which their final snapshots were issued,
which is the order in which those snapshots were stored. With ``mat_ready``
held high, the beats of one matrix follow on consecutive cycles.

3.3 Control ring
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
   ``ring_capture``  ``RING`` is loaded with status and read-back values (section 7.2)
   ``ring_shift``    ``RING <= {ring_si, RING[N-1:1]}``
   ``ring_update``   the update registers load ``RING`` and a handshake starts, if the
                     handshake is idle; otherwise nothing is loaded and ``lost`` is set
   none              nothing
   ================  ===================================================================

A host therefore shifts a frame in with bit 0 first. After ``N`` shifts, the
frame is in place, and the ``N`` bits that left ``ring_so`` are the values of
the last capture, bit 0 first. The host samples ``ring_so`` against the 25 ns
output budget of the limits.

4 Clocks, resets and modes
==========================

The clocks are named in the constraints as given below.

.. table:: Clocks

   ============  ============  =========================  ==========
   Clock         Port          Mode func                  Mode shift
   ============  ============  =========================  ==========
   ``core_clk``  ``clk``       7.272 ns                   40 ns
   ``ring_clk``  ``ring_clk``  50 ns, asynchronous        40 ns
   ============  ============  =========================  ==========

Uncertainty is 220 ps for setup and 50 ps for hold. In mode ``func`` the pins
are held at ``test_mode = 0`` and ``scan_en = 0``, and in mode ``shift`` at
``test_mode = 1`` and ``scan_en = 1``.

4.1 Resets
----------

Each domain has its own reset. It is asserted asynchronously and released
through a two-flop reset synchronizer, which ``test_mode`` bypasses. The
behaviour of each reset alone is given in the table below.

.. table:: Resets

   ========================  ==============================================  ==============================================
   Item                      Core reset (``rst_n``)                          Ring reset (``ring_rst_n``)
   ========================  ==============================================  ==============================================
   Minimum length            2 rising edges of ``clk``                       2 rising edges of ``ring_clk``
   Cleared at once           snapshot buffer, issue sequencer, context       ring shift registers (``ring_so`` low),
                             states, product and bank pipelines, raw          handshake request, ``lost``
                             buffer, matrix store and streamer, counters,
                             sticky errors, engine enable, core side of the
                             handshake; ``snap_ready`` and ``mat_valid``
                             low; ``reset_seen`` set
   Kept                      applied configuration, status holding           update registers, the acknowledge
                             register, schedule and weight tables             synchronizer
   Ports after release       internal reset ends at the 2nd rising edge;     capture, shift and update act from the
                             the engine stays disabled, with ``snap_ready``   3rd rising edge of ``ring_clk`` after
                             low, until an update is applied                  ``ring_rst_n`` rises
   Other domain              the ring keeps running; an update that was      the core keeps running on its applied
                             pending is applied after the release             configuration
   ========================  ==============================================  ==============================================

A core reset alone therefore leaves the engine disabled until the host's next
update, and the next status copy reports ``reset_seen``. The applied
configuration has no reset, so a read-back after a core reset shows what the
core still holds, and the enable bit in status shows that it is off.

The update registers have no reset, so a ring reset never changes what the
core copies. If the ring reset falls while the core copies an update, the core
copies either the whole update or none of it. The acknowledge synchronizer in
the ring domain has no reset either, so that after a ring reset the ring reads
the core's acknowledge correctly at its first access. Both resets together
behave as each alone. The release of each is independent of the other's clock.

4.2 Test
--------

Every register is a scan flip-flop. Chains 0 to 6 hold ``core_clk`` registers,
and chain 7 holds ``ring_clk`` registers, so no chain crosses clocks. No chain
ends on the first stage of a synchronizer. The clock gates are
``sg13g2_slgcp_1`` cells, each inside the clock-gate wrapper, with ``scan_en``
on the test enable. The macros are disabled while ``scan_en`` is high. Their
BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to 1.

5 Tables
========

5.1 Schedule table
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

5.2 Weight table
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

5.3 Configuration and context table
-----------------------------------

Each configuration ``c`` has a base word ``base[c]`` and a beat count
``count[c]``. Its snapshot issue reads the schedule words ``base[c]``,
``base[c]+1`` and so on, modulo 256, for ``max(count[c], 1)`` beats. A count of
1 to 78 covers every configuration, so configurations of any balance can be
packed into the 256 words.

Each context ``x`` has a configuration number ``cfg[x]``, a length code
``len[x]`` and a starting count ``start[x]``. Length codes 0 to 4 give a period
of ``2^len`` snapshots, and codes 5 to 7 act as 4.

6 Function
==========

6.1 Issue and periods
---------------------

Stored snapshots are issued in the order in which they were stored. A snapshot
of context ``x`` reads the schedule words of its period's configuration, one
word per cycle, and each word sends one product into each lane whose slot
field is valid. Each context has a snapshot count (0 to 15), a running flag,
and the configuration and length of its running period. They change as
follows when a snapshot of context ``x`` is issued.

1. If no period is running, the snapshot is a first snapshot. The period
   takes ``cfg[x]`` and ``len[x]`` at this moment.
2. The snapshot is a final snapshot if ``count + 1 >= 2^L``, where ``L`` is the
   period's length.
3. A final snapshot sets the count to 0 and ends the period. Any other sets the
   count to ``count + 1`` and leaves the period running.

When an update turns the engine's enable from 0 to 1, every context's count is
set to its ``start`` and no period is running. A context with a nonzero start
therefore has a short first period, which is still scaled by ``2^-L``. Software
uses the start counts to space the period ends of many contexts.

A final snapshot is issued only while the raw buffer is free. Its issue waits
otherwise, and ``snap_ready`` falls once both halves of the snapshot buffer are
full.

6.2 Accumulation
----------------

For every product ``p`` of lane ``b``, issued in order, with slot ``s`` of
context ``x`` and bank word ``w = x*SLOTS + s``, the bank does the following,
separately for I and Q.

.. code-block:: text

    if first and the snapshot is a first snapshot:  acc = p
    else:                                           acc = sat32(B[w] + p)
    B[w] = acc
    if last and the snapshot is a final snapshot:    RAW[b][s] = acc

``sat32`` limits to -2^31 .. 2^31-1. The product is exact:
``p_I = i_I*j_I + i_Q*j_Q`` and ``p_Q = i_Q*j_I - i_I*j_Q``. The result is the
same as with this order of single operations, whatever the spacing of the
products on one bank word, including same-word products on consecutive
cycles. Words that no product touches keep their values. The banks have no reset,
so a configuration must give every slot that it uses a first product, and a
period's first snapshot then clears each word before it is read. The raw
buffer holds
``SLOTS`` entries per bank, and an entry that no last product of the final
snapshot writes keeps its earlier value (zero after a core reset).

6.3 Readout
-----------

When the last products of a final snapshot have reached the raw buffer and a
matrix buffer is free, the scaler converts the raw buffer into the 48 lag
values ``u(0)`` to ``u(47)`` of the matrix, using the period's configuration
``cfg`` and length ``L``. It runs in two passes over the weight words
``64*cfg + lag``.

Pass 1, for lags 0 to 47 in order:

* present: with ``S = RAW[bank][slot]``,

  .. code-block:: text

      u_I = sat16(( S_I * r + 2^(14+L)) >>> (15+L))
      u_Q = sat16((-S_Q * r + 2^(14+L)) >>> (15+L))

* hole or absent: ``u = 0``.

Pass 2, for lags 0 to 47 in order, on each hole, with ``lo`` and ``hi`` read
from ``u`` as it then stands (a lag of 48 or more reads zero):

.. code-block:: text

    u_I = sat16(u_I(lo) + ((f * (u_I(hi) - u_I(lo)) + 128) >>> 8))
    u_Q = sat16(u_Q(lo) + ((f * (u_Q(hi) - u_Q(lo)) + 128) >>> 8))

``sat16`` limits to -32768 .. 32767, and ``>>>`` is an arithmetic shift, so
rounding is half up. Q is negated before scaling because the upper triangle
of ``R = E[x x^H]`` holds ``R[r][c] = conj(r(c - r))`` for ``c >= r``, where
``r(l)`` is the lag sum of pairs with ``p_i - p_j = l``. The raw buffer is
free again once pass 2 has ended. The scaler takes about 56 cycles with
every lag present and about 106 with 46 holes whose ends are present lags. A
hole whose end is another hole waits for it, so a chain of 47 such holes takes
about 291 cycles, still within the 312 cycles of a matrix. The matrix buffer
that the scaler fills is free again once its contents have moved to the
buffer that the streamer reads.

6.4 Throughput
--------------

A snapshot takes ``max(count[cfg], 2)`` issue cycles, which is the busiest
bank's share of its products when the schedule is packed. With a balanced
configuration of 78 products this is 26 cycles (39 with two lanes). An update
takes two issue cycles between snapshots, and it is served ahead of a waiting
snapshot. A matrix streams in 312 cycles with
``mat_ready`` high, so contexts whose period ends average at least 12
snapshots apart do not slow the input.

7 Control
=========

7.1 Ring segments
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
   40:37    ``in_use``          configurations in use (section 7.4)
   41       ``enabled``         the engine's enable
   45:42    --                  zero
   46       ``lost``            an update arrived while busy (ring domain)
   47       ``busy``            the handshake is busy (ring domain)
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
access since the core reset), 1 (done) or 2 (refused), and the table, address
and data fields hold that access's table, address and word (read data for a
read, the written word for a write, zero-filled above bit 31 for the weight
table).

.. table:: Control segment

   =====  ================  ==================================================
   Bits   Field             Meaning
   =====  ================  ==================================================
   0      ``enable``        the engine accepts snapshots
   1      ``clear_errors``  clear the sticky errors when this update applies
   7:2    --                ignored
   =====  ================  ==================================================

The configuration segment holds ``base[c]`` in bits ``15c+7:15c`` and
``count[c]`` in bits ``15c+14:15c+8``. The context segment holds, for context
``x``, ``cfg[x]`` in bits ``9x+1:9x``, ``len[x]`` in bits ``9x+4:9x+2`` and
``start[x]`` in bits ``9x+8:9x+5``.

7.2 Capture
-----------

Capture loads every segment from status and read-back values. While the
handshake is busy, capture loads ``busy`` and ``lost`` and zero everywhere
else. Otherwise it loads the following.

.. table:: Capture sources

   =============  ===============================================================
   Segment        Loaded from
   =============  ===============================================================
   status         bits 41:0 from the status holding register; ``lost``, ``busy``
   access         the last access, from the status holding register
   control        zero
   configuration  the applied configuration
   context        the applied context table
   =============  ===============================================================

A capture clears ``lost`` after loading it.

7.3 Handshake and update
------------------------

An update crosses into the core by a four-phase request and acknowledge
handshake with two-flop synchronizers. ``busy`` is high from the update until
the ring has seen the acknowledge fall. The core handles a request as follows.

1. It waits for a boundary between two snapshot issues, and holds the next
   issue there for two cycles.
2. In the first of these cycles it performs the table access of the update,
   copies status and the last access into the status holding register, and
   applies the control, configuration and context fields, all at once.
3. It raises the acknowledge, and lowers it once the request has fallen.

The status copied is that of the moment before the update takes effect, so
``reset_seen`` and the sticky errors cleared by this update are still seen in
its copy. The access fields show this update's own access. An update whose
command is none leaves the last access as it was. A sticky error set by the
update itself, or by an event in its cycle, stays set even when the update
clears the errors. An enable that rises takes the start counts of the same
update. An enable that falls stops only the input: stored snapshots are still
issued, and running periods stay running. If a ring reset withdraws the
request before the core has applied it, nothing of the update is applied and
no acknowledge is raised. An update applies
to every snapshot issued after it, and to no snapshot before it. The host can
read status and read-back only through an update followed by a capture, so the
values read are never torn.

7.4 Configurations in use
-------------------------

Configuration ``c`` is in use while a context has a running period with
configuration ``c``, or while the raw buffer holds a final snapshot of a period
with configuration ``c`` that the scaler has not finished. The following are
refused while a configuration is in use, each setting ``err_refused``.

* A schedule write to a word in ``base[c]`` to ``base[c] + max(count[c],1) - 1``
  (modulo 256).
* A weight write to a word ``64*c`` to ``64*c + 63``.
* A change of ``base[c]`` or ``count[c]`` by an update. The other fields of the
  same update apply.

The checks use the in-use state, base and count from before the update. If
either field of a configuration in use would change, both keep their old
values. Reads are never refused. Context fields are never refused, because a
period takes them only at its first snapshot.

8 Floorplan
===========

The outline is set at 53% utilization, counting the standard cells of the
netlist after scan replacement and the eight macros, with a rectangular core
at 1.6:1, long edges north and south. It is fixed at RTL freeze.

.. table:: Macros

   ================================  =====  ==================  ===============================
   Macro                             Count  Size (um)           Place
   ================================  =====  ==================  ===============================
   RM_IHPSG13_2P_256x32_c2_bm_bist   6      702.83 x 136.97     east column, one sandwich a bank
   RM_IHPSG13_1P_256x64_c2_bm_bist   1      784.48 x 118.78     south edge, west, pins north
   RM_IHPSG13_1P_256x32_c2_bm_bist   1      416.64 x 118.78     south edge, beside it, pins north
   ================================  =====  ==================  ===============================

A bank sandwich has its real macro on top with its pins down, a logic channel
of about 120 um, and its imaginary macro below with its pins up. The three
sandwiches stack from the south edge with bank 0 on top, leaving a strip
under the north edge for the output tag pins. Halos are 5 um or less on pin
edges. The matrix store and streamer lie at the centre of the north edge, the
snapshot buffer and element selects west of them, the scaler between the raw
buffer and the store, and the ring at the west edge.

Both data interfaces sit on the north edge, in the order of the radar data
fabric, west to east: ``snap_valid``, ``snap_ready``, ``snap_first``,
``snap_ctx``, then input and output data interleaved in 16-bit groups
(``snap_data[15:0]``, ``mat_data[15:0]``, up to ``snap_data[95:80]``,
``mat_data[95:80]``, then ``mat_data[111:96]``, ``mat_data[127:112]``), then
``mat_valid``, ``mat_ready``, ``mat_row``, ``mat_colgrp``, ``mat_ctx``,
``mat_mask``. That is 251 pins. The ring, clock, reset and test ports, 27
pins, sit on the west edge.

The macros block Metal1 to Metal4. Signals route on Metal1 to TopMetal1, and
TopMetal2 is left to the chip's power. The grid has Metal1 rails, Metal5
straps across the macros, whose supply pins ``VDD!``, ``VDDARRAY!`` and
``VSS!`` run upright on Metal4, and TopMetal1 straps as the block's supply
pins. The 3% static IR drop per rail is the block's own, since it is the only
level, and it is judged with sources where the chip's TopMetal2 straps cross
the block's TopMetal1 straps.

9 Timing budget
===============

The period is 7.272 ns, of which 220 ps is uncertainty, and a 5% derate
applies to every path. The paths that set the pipeline are listed below.

.. table:: Budgets at the slow corner

   ===============================  ==========================================  ===============================
   Path                             Estimate                                    Plan
   ===============================  ==========================================  ===============================
   macro read to capture register   5.35 x 1.05 + 0.35 setup + 0.22 = 6.2 ns    capture register at the pins
   accumulate loop                  select 0.4, 32-bit add 2.5, saturate 0.6    one cycle
   12 x 12 complex product          about 6 ns unpipelined                      two stages
   32 x 16 scaling                  about 6 ns unpipelined                      three stages
   macro input hold                 0.89 to 1.02 ns slow, 0.36 to 0.38 fast     delay cells on macro inputs
   snapshot in, matrix out          3.3 ns in, 2.9 ns out outside               register at the pin
   ring in and out                  25 ns outside on 50 ns                      register at the pin
   ===============================  ==========================================  ===============================

The bank's accumulate loop is fixed at one cycle because same-word products
may come on consecutive cycles, and a product reaches its macro's write port
within five cycles of entering its bank. The bank pipeline is:

.. table:: Bank pipeline (product enters at cycle ``t``)

   =====  =====  ====================================================================
   Cycle  Stage  Action
   =====  =====  ====================================================================
   t      B0     address to port A; compare with the products 1, 2 and 3 cycles older
   t+1    B1     macro read; one-hot source select registered
   t+2    B2     select, add the sign-extended product, saturate, into ``A``
   t+3    B3     ``A`` drives port B, written at the end of the cycle
   =====  =====  ====================================================================

The newest matching one of ``A``, ``W1`` and ``W2`` (``A`` delayed by one and
two cycles) replaces the macro data, and no read is issued when one matches,
so a word is never read in the cycle in which it is written. A write is
skipped only when the product one cycle younger hits the same word. Every rule
counts cycles, and an empty cycle carries a valid bit of zero.

10 Size
=======

The estimate below is checked at the first synthesis and at placement.

.. table:: Size estimate

   ===============================================  ========
   Item                                             Cells
   ===============================================  ========
   Flip-flops                                       10,600
   Other logic                                      22,000
   Macro ties, reset and scan-enable buffers        4,500
   Clock tree, hold pads and repair                 3,000
   Placed total                                     40,000
   ===============================================  ========

At 63.5 um2 for a scan flip-flop and about 11 um2 for other cells, the
standard cells take about 0.95 mm2 and the macros 0.72 mm2.
