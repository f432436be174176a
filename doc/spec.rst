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

The ports, the table formats and the control ring are given in the
flinders-cov interface document, cited below as "the interface, section N".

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
    ring_* pins -> control ring -> update handshake -> applied configuration, table access
    status -> status handshake -> control ring -> ring_* pins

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
   period              consecutive snapshots of one context summed together,
                       ``2^L`` of them in a full period
   short period        the first period after the enable of a context whose start
                       is not 0, which gives no matrix
   first snapshot      the snapshot that starts a period
   final snapshot      the snapshot that ends a full period and leads to its matrix
   update              the copy of the ring's update registers into the core
   status copy         the copy of the core's status into the ring's status register
   ==================  ===========================================================

3 Clocks, resets and modes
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

3.1 Resets
----------

Each domain has its own reset. It is asserted asynchronously and released
through a two-flop reset synchronizer, which ``test_mode`` bypasses. The
behaviour of each reset alone is given in the table below.

.. table:: Resets

   ========================  ==============================================  ==============================================
   Item                      Core reset (``rst_n``)                          Ring reset (``ring_rst_n``)
   ========================  ==============================================  ==============================================
   Minimum length            3 rising edges of ``clk``                       2 rising edges of ``ring_clk``
   Cleared at once           snapshot buffer, issue sequencer, context       ring shift registers (``ring_so`` low),
                             states, product and bank pipelines, raw         update request, ``lost``, status
                             buffer, matrix store and streamer, counters,    acknowledge, ring side status register
                             sticky errors, saturation flags and their       (bits 45:0 read zero)
                             event registers, input-held flag, engine
                             enable, core side of the update handshake;
                             ``snap_ready`` and ``mat_valid`` low;
                             ``reset_seen`` set; status request raised
   Kept                      applied configuration, last access, status      update registers, the update acknowledge
                             holding register, schedule and weight tables    synchronizer
   Ports after release       internal reset ends at the 2nd rising edge;     capture, shift and update act from the
                             the engine stays disabled, with ``snap_ready``  3rd rising edge of ``ring_clk`` after
                             low, until an update is applied                 ``ring_rst_n`` rises
   Other domain              the ring keeps running; an update that was      the core keeps running on its applied
                             pending is applied after the release            configuration
   ========================  ==============================================  ==============================================

A core reset alone therefore leaves the engine disabled until the host's next
update. Status reports ``reset_seen`` and the enable off without any update
(section 3.3), so a host that only polls learns of the reset. The applied
configuration has no reset, so a read-back after a core reset shows what the
core still holds.

The registers that drive the schedule and weight tables, and the table
inputs' own control registers (the sequencer's table address and enables and
its update grant, the weight table's read issue and configuration, and the
core's update commit and refusal), take the core reset through a second
synchronizer that samples its assertion as well as its release. They are
cleared synchronously, so a table input changes only after a clock edge and
never inside the macro's setup and hold window, and a core reset can't
disturb the stored words, which it keeps. That synchronizer needs the third
rising edge of ``clk`` within the reset, which sets the minimum length, and
``clk`` must run while ``rst_n`` is low. The two core reset synchronizers can
release one cycle apart, which no table access can see, because the engine
is disabled and an update's handshake takes more than three cycles. The
bank macros take no such care, because every word that a period reads is
written by that period's first snapshot first.

The update registers have no reset, so a ring reset never changes what the
core copies. If the ring reset falls while the core copies an update, the core
copies either the whole update or none of it. The update acknowledge
synchronizer in the ring domain has no reset either, so that after a ring reset the ring reads
the core's acknowledge correctly at its first access. Both resets together
behave as each alone. The release of each is independent of the other's clock.

3.2 Test
--------

Every register is a scan flip-flop. Chains 0 to 6 hold ``core_clk`` registers,
and chain 7 holds ``ring_clk`` registers, so no chain crosses clocks. No chain
ends on the first stage of a synchronizer. The clock gates are
``sg13g2_slgcp_1`` cells, each inside the clock-gate wrapper, with ``scan_en``
on the test enable. The macros are disabled while ``scan_en`` is high. Their
BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to 1.

In mode ``shift`` the reset synchronizers are bypassed, and ``rst_n`` and
``ring_rst_n`` are timed from the tester's budget, whose least input delay is
0 ns from the registers' mean clock arrival. The removal check at each
register that a reset reaches compares that arrival plus the reset's delay
from its port (an input buffer and the wire) with the register's own clock
arrival plus the hold uncertainty and the cell's removal time. The
synchronizers' first stages are clocked about 0.11 ns after the mean, and
the reset's path is short, so the check is tight there. In mode ``func`` the
resets reach only the synchronizers and have no removal check, so the
flow's repair, which works in that mode, never saw it. Run r46 met it with
a slack of +0.007 ns at fast. Hold and removal are therefore also repaired
in mode ``shift`` once the clock tree is built, with the same margin of
0.08 ns as in mode ``func``.

3.3 Status copy
---------------

Status crosses from the core to the ring by a four-phase handshake of its
own, which repeats without any action of the host and is independent of the
update handshake. Its registers are listed below.

.. table:: Status copy registers

   =====================  ======  ======  ===============  ================================================
   Register               Bits    Clock   Reset            Function
   =====================  ======  ======  ===============  ================================================
   ``status_req``         1       core    core, to 1       request
   ``u_status_ack_sync``  2       core    core             two-flop synchronizer of ``status_ack``
   ``status_hold``        46      core    none             status bits 41:0, ``status_valid`` (1), the
                                                           saturation flags (section 4.5) and the input-held
                                                           flag (section 4.6)
   ``u_status_sync``      2       ring    ring             two-flop synchronizer of ``status_req``
   ``status_ack``         1       ring    ring             acknowledge
   ``status_copy``        46      ring    ring, to 0       status as a capture loads it
   =====================  ======  ======  ===============  ================================================

The core side has two states. In the request state it holds ``status_req``
high until it sees the acknowledge high, and then lowers it. In the drop
state it holds ``status_req`` low until it sees the acknowledge low, and at
that edge it loads ``status_hold`` from the live status and raises the
request again. The ring copies ``status_hold`` into ``status_copy`` and raises
``status_ack`` at an edge where it sees the request high and its acknowledge
low, and lowers ``status_ack`` at an edge where it sees the request low.
``status_hold`` therefore changes only while both the request and the
acknowledge are low, and the ring copies it in a single edge while it is
held, so a copy is never torn.

A core reset puts the core side in the request state without loading
``status_hold``, so that a copy the ring may be taking at that moment reads
stable data. The first copy after a core reset can therefore hold status from
before it, or after power-up whatever ``status_hold`` powered up with. A copy
taken in the clock cycle in which ``rst_n`` falls can mix values from before
and after that reset, because the reset clears the live status
asynchronously while ``status_hold`` may be loading. The next copy is whole.
A ring reset clears ``status_copy``, so a capture reads zero in status bits
45:0, with ``status_valid`` low, until the ring's first copy.

The refresh interval follows from the synchronizer latencies. A two-flop
synchronizer passes a level to its domain's logic at the third rising edge
after the level arrives, or at the fourth when the first flop resolves late.
The paths between the clocks are bounded to one core period by the
constraints. With ``Tc`` = 7.272 ns and ``Tr`` = 50 ns, one round from a copy
at ring edge ``C`` runs as follows.

.. table:: One round of the status copy

   ====  ===============================================  ===============================================
   Step  Event                                            Time
   ====  ===============================================  ===============================================
   1     ring copies and raises ``status_ack``            edge ``C``
   2     core lowers ``status_req``                       ``C`` + 2 ``Tc`` to ``C`` + 5 ``Tc`` (36.4 ns)
   3     ring lowers ``status_ack``                       edge ``C`` + 3
   4     core loads ``status_hold``, raises the request   edge ``C`` + 3, plus 2 ``Tc`` to 5 ``Tc``
   5     ring copies again                                edge ``C`` + 6
   ====  ===============================================  ===============================================

After a ring edge that changes the acknowledge, the core's answer reaches the
ring's synchronizer within 6 ``Tc`` = 43.6 ns: one core period on each path
and four core edges in the synchronizer. That is less than one ring period,
so the answer arrives before the next ring edge with 6.4 ns to spare, and the
ring side never resolves late. A round is exactly six ring cycles (300 ns)
whatever the phase of the two clocks, as long as six core periods fit in one
ring period.

A copy holds the status of a core edge between 3 ``Tr`` - 5 ``Tc`` (113.6 ns)
and 3 ``Tr`` - 2 ``Tc`` (135.5 ns) before it. A capture at a ring edge loads
the last copy taken before that edge, which is at most six ring cycles back.
The status that a capture reads is therefore that of a core edge at most
9 ``Tr`` - 2 ``Tc`` = 435.5 ns (60 core cycles) before the capture edge, and
the host may rely on a capture reading status no older than 9 ring cycles.

The bound holds in steady operation. Around the resets it holds as follows.

* Ring reset. The internal ring reset ends at the 2nd rising edge of
  ``ring_clk`` after ``ring_rst_n`` rises, at least three ring cycles after
  the reset fell. By then the core has answered the cleared acknowledge and
  holds its request high, so the synchronizer takes it at edges 3 and 4 and
  the first copy is taken at edge 5. Captures at
  edges 3 to 5 read zero in bits 45:0. The first copy holds ``status_hold`` as the
  core last loaded it, which can be older than the ring reset, since the
  core waits in the request state for as long as the ring is held. The copy
  at edge 11 is fresh, and the bound holds for every capture from edge 12 on.
* Core reset. The request rises with the reset, and the ring's logic sees it
  within 4 ``Tr`` and copies the old ``status_hold`` at most once. Once its
  reset has ended, the core sees that acknowledge within 5 ``Tc`` and lowers
  the request. The ring sees the low request within ``Tc`` + 4 ``Tr``, since
  here the core's timing follows the reset and its phase to the ring clock is
  free. The status from after the reset is copied three ring cycles later, as
  in a round, and read by a capture one ring cycle after that. The worst case
  is the shortest reset, where the old copy can come after the release, and
  the sum is 12 ``Tr`` + 6 ``Tc`` = 643.6 ns. Every capture 13 ring cycles
  (650 ns) or more after ``rst_n`` rises therefore reads ``reset_seen`` 1,
  the enable 0, both saturation flags 0 and the input-held flag 0, unless
  an update has been applied since.

3.4 Clock tree
--------------

``core_clk`` enters at ``clk`` on the west edge. It reaches 11,883
registers, directly or through 109 clock gates, and the 14 clock pins of the
eight SRAMs, twelve of which lie in the bank column on the east edge. The
registers and the clock gates form one balanced tree. The SRAMs are taken
out of that balance and clocked from early taps, so that their inputs meet
hold with few delay cells and their read paths gain the same time.
``ring_clk`` has a tree of its own over the ring's registers at the west
edge.

The tree's buffers are sized for what they drive, and no buffer drives more
than 8 loads, which is the kit's fanout limit at every level. The table
below gives the plan by level, with the counts of the tree of release 1.3
at the end of the clock tree stage (run r49).

.. table:: Clock tree drivers by level

   ==============  ==================  ==========================================  =======
   Level           Driver              Load                                        Count
   ==============  ==================  ==========================================  =======
   Root, upper     ``sg13g2_buf_16``   the port's wire east to the middle of the   1,347
                                       sinks, and H-tree branches of several
                                       hundred um, each to at most 8 buffers
   Lower           ``sg13g2_buf_8``    branches and repeaters at most 200 um       1,111
                                       apart, each to at most 8 buffers or gates
   Leaf            ``sg13g2_buf_4``,   a cluster of at most 8 flip-flops within    1,262
                   ``sg13g2_buf_8``    50 um, about 40 fF with its wire; a leaf
                                       whose pins span over 150 um takes
                                       ``sg13g2_buf_8``
   Balance loads   inverters 1 to 4    dummy loads that even out branch delays     481
   ==============  ==================  ==========================================  =======

Repeaters are placed 200 um apart. At 150 um (releases 1.1 and 1.2) they
made most of the tree's depth: a register's clock passed up to 26 cells,
gates included, and the registers' mean insertion delay at slow was 3.26 ns
at sign-off (run r46). An ``sg13g2_buf_8`` keeps its edge under 70 ps at
slow over 200 um of wire (section 6.3). At 300 um the tree builder gave the
root of 39 small gated trees 16 loads, over the fanout limit (run r47). The
last level of an H-tree can leave a leaf buffer with registers spread along
a bank channel, which an ``sg13g2_buf_4`` drove at 144 ps of slew at
typical (622 um, run r46), so a leaf buffer whose pins span more than 150 um
is taken to ``sg13g2_buf_8``. In release 1.3 a register's clock passes at
most 19 cells and the registers' mean insertion delay at slow is 2.82 ns at
the clock tree stage, against 3.50 ns for release 1.2 at the same stage
(``make clock-report``, placement parasitics).

The placer puts each clock gate among its registers. The gates are sinks of
the ungated tree, and each gated branch has its own tree below its gate. The
tree builder taps each gate at the level of the ungated tree at which its
arrival, plus the insertion delay of the gate's own tree, meets the arrival
of the free registers. The gates therefore sit at levels 7 to 17, and no
chain of buffers is added under a gate to bring its branch level with the
free registers.

The SRAM clock pins are left off the tree while it is built. After it, the
four pins of each bank, and the pin of each table, hang on a pair of
buffers: an ``sg13g2_buf_16`` beside a buffer of the ungated tree drives the
wire, up to 1,600 um, to an ``sg13g2_buf_8`` beside the pins. The tree
buffer is chosen so that the pins' arrival at the slow corner lies 1.0 ns
ahead of the registers' mean arrival. The shorter tree of release 1.3 has
no buffer that early within 1,000 um of bank 2's pins, which is why the
taps reach further (run r48). A tap more than 0.25 ns from that target is
an error of the flow.

The advance follows from the SRAM input hold, as given below. Clock to
output is that of the scan flip-flop with the early derate, and the margin is
that of hold repair.

.. table:: SRAM input hold against the early clock

   ================================  ==========  ==========
   Item                              Slow (ns)   Fast (ns)
   ================================  ==========  ==========
   SRAM input hold, Liberty          1.02        0.38
   Hold uncertainty                  0.05        0.05
   Register clock to output          -0.32       -0.17
   Repair margin                     0.08        0.08
   Advance needed                    0.83        0.34
   Advance planned                   1.00        about 0.4
   ================================  ==========  ==========

The taps' buffers and wire scale with the corner as the tree does, so the
advance at the fast corner is 0.4 to 0.5 of that at the slow corner. An SRAM
input then needs a delay cell only where its register is clocked early
within the register tree.

The advance costs the paths into the SRAMs and pays the read paths. The
SRAM's input setup at the slow corner is at most 1.2 ns, at the largest
slews of its Liberty tables, so a path into an SRAM input has at least
7.272 - 0.22 - 1.0 - 1.2 = 4.85 ns for its clock to output and logic. Write
data, address and enables come from registers through a select, well within
that. A read path
takes 5.35 x 1.05 + 0.35 setup + 0.22 = 6.19 ns, which leaves 1.08 ns of the
period at equal arrival and 2.08 ns with the advance.

The expected insertion delay and skew of each group of sinks, with
placement parasitics, are listed below. Skew is the spread of the group's
arrivals.

.. table:: Insertion delay and skew of ``core_clk``

   ======================  ==================  ============  ==================  ============
   Group                   Insertion, slow     Skew, slow    Insertion, fast     Skew, fast
   ======================  ==================  ============  ==================  ============
   Registers               2.25 to 3.2 ns      0.95 ns       1.0 to 1.4 ns       0.38 ns
   Bank loop registers     within the above    0.4 ns        within the above    0.15 ns
   Port registers          within the above    0.46 ns       within the above    0.2 ns
   SRAMs                   1.0 +- 0.25 ns      0.25 ns       0.3 to 0.5 ns       0.15 ns
                           before the mean                   before the mean
   ======================  ==================  ============  ==================  ============

No delay cell drives an SRAM input pin. Its slow edge breaks the pin's
0.595 ns slew limit, so where hold repair leaves one there, a buffer is put
between the delay cell and the pin, and the flow stops if one remains. Hold
is repaired with a margin of 0.08 ns, because sign-off has read hold up to
0.077 ns worse than the flow's repair at a margin of 0.05 ns.

3.5 Clock gating
----------------

A register group that holds its value in most cycles sits behind a clock
gate of its own, placed among its registers. Every gate is an
``sg13g2_slgcp_1`` in the clock-gate wrapper, and ``scan_en`` opens it during
shift. A gated register has no load enable of its own beyond the gate, except
where the table names one. Groups that load in most cycles of the workload,
and small groups whose gate would cost more than it saves, stay on the free
tree.

The table below lists every register group of ``core_clk`` and ``ring_clk``.
The share is the fraction of core cycles in which the group's clock is open,
or in which a free group's registers load, during the steady state of the
bench's sustained workload. It is read from the activity of the sign-off
power check (``make gate-shares`` for the gates). A share marked "every"
belongs to a free group, whose registers are clocked in every cycle, with
or without a load enable of their own. The figures are measured, so they
follow the workload's contexts and period lengths and not a bound.

.. table:: Register groups, enables and gates

   =====================================  ==========  ======================================  ==============================  ======
   Group                                  Registers   Enable                                  Gate                            Share
   =====================================  ==========  ======================================  ==============================  ======
   Snapshot halves (2)                    292 each    beat written to that half               ``gen_half[h].u_gate``          0.058
   Snapshot input, element selects        258         none                                    free                            every
   Issue sequencer and period state       369         own enables                             free                            every
   Product lanes (3)                      about 175   none                                    free                            every
   Bank pipelines (3)                     632 each    a product or drain token in B0 to W1    ``u_bank*.u_gate``              1.000
   Raw-buffer words (48)                  64 each     forward to that section and slot        ``section[b].word[s].u_gate``   0.0011
   Raw-buffer read registers (3)          64 each     as the scaler's gate                    ``section_read[b].u_gate``      0.089
   Scaler hole mask, stages 1 to 8        781         start, pass 1 or 2, or an entry in      ``u_scaler.u_gate``             0.089
                                                      stages 1 to 8
   Scaler phase and issue                 17          own enables                             free                            every
   Readout period, weight capture         43          own enables (capture: none)             free                            every
   Matrix store words (48)                32 each     store write of that lag                 ``work_word[w].u_gate``         0.0014
   Stream buffer                          1,536       move of the matrix store                ``u_stream_gate``               0.0013
   Streamer groups, output and skid       562         own enables                             free                            every
   Applied configuration and context      204         update applied                          ``u_apply_gate``                0
   Last access                            75          update applied, or table read copied    ``u_access_gate``               0
   Status holding register                41          cycle before the status request rises   ``u_status_gate``               0.024
   Core control, reset synchronizers      61          own enables                             free                            every
   Ring shift chain and status copy       386         own enables (``ring_clk``)              free                            every
   Ring update registers                  281         ``ring_update``                         ``u_ring.u_gate``               0
   =====================================  ==========  ======================================  ==============================  ======

The shares are those of the release 1.2 layout (run r46). The applied
configuration and the last access load only when an update is applied or a
table read is copied, and the workload's steady state makes no ring access,
so these two gates stay closed in it. The status holding register loads
only in the one cycle before the status request rises, and the status copy
runs in the workload too, once in about 41 core cycles. The saturation flags (section 4.5)
add one register to each bank pipeline and one to the scaler's stages behind
the same gates, two to the status holding register, two to core control and
two to the status copy. The input-held flag (section 4.6) adds one register
to core control on the free tree, one to the status holding register and one
to the status copy.

The scaler's gate is open from the cycle of its start pulse until pass 2 has
ended and stages 1 to 8 are empty. Pass 2 ends only when no hole is pending
and stages 0 to 8 are empty, so a hole that is dropped and issued again at
its end still finds the gate open. The weight table's capture register
stays on the free tree, so a ring read of the table while the scaler is
idle captures its word. Outside that window every valid bit of
stages 1 to 8 is low and their data registers are not read, so holding them
changes no output. The raw-buffer read registers load in the same window,
which contains every cycle in which a stage 4 entry takes a section word.
The phase and issue registers of the scaler stay on the free tree, because
they must see the start pulse.

The raw-buffer bus from each bank's ``W1`` register is held at zero in every
cycle without a forward (section 6.2), so the data pins of the 3,072
raw-buffer registers change only when a word is written. Following ``W1``
directly, it changed in about half of all cycles and cost about 8.7 mW in
those registers alone while their clocks were off.

3.6 Macro enables
-----------------

Each macro is enabled only in a cycle whose access the function uses, and
every enable is low while ``scan_en`` is high. The table gives each enable
and the share of cycles in which it is high during the workload, from the
same activity.

.. table:: Macro enables

   ================================  =======================================================  =======
   Macro and port                    Enabled in a cycle with                                  Share
   ================================  =======================================================  =======
   Bank, port A (read), 2 macros     a valid product in B0 that is not a first hit of a       0.36,
                                     first snapshot and matches none of the products one to   0.58,
                                     five cycles older                                        0.88
   Bank, port B (write), 2 macros    a valid product in the ``W1`` stage (cycle ``t+5``)      1.000
                                     whose write is not skipped
   Schedule table                    an issue beat of a snapshot, or a ring access to the     1.000
                                     schedule table
   Weight table                      a scaler issue, or a ring access to the weight table     0.070
   ================================  =======================================================  =======

The three shares of port A are those of banks 0, 1 and 2. They differ with
the number of products in each bank that the bypass or a first hit serves
under the workload's configuration. In the measured window every bank
takes one product in every cycle and no write is skipped, so port B writes
in every cycle, and the schedule table is read in every cycle.

4 Function
==========

4.1 Issue and periods
---------------------

Stored snapshots are issued in the order in which they were stored. A snapshot
of context ``x`` reads the schedule words of its period's configuration, one
word per cycle, and each word sends one product into each lane whose slot
field is valid. Each context has a snapshot count (0 to 15), a running flag,
and the configuration, length and kind (full or short) of its running period.
They change as follows when a snapshot of context ``x`` is issued.

1. If no period is running, the snapshot is a first snapshot. The period
   takes ``cfg[x]`` and ``len[x]`` at this moment. It is full if the count is
   0 and short otherwise.
2. The snapshot ends the period if ``count + 1 >= 2^L``, where ``L`` is the
   period's length. The snapshot that ends a full period is its final
   snapshot. A short period has no final snapshot.
3. A snapshot that ends the period sets the count to 0 and clears the running
   flag. Any other sets the count to ``count + 1``.

A first snapshot clears the sums of its period, whatever the count at which it
is issued (section 4.2), and only a final snapshot writes the raw buffer and
leads to a matrix. Every matrix therefore holds the sum of exactly ``2^L``
snapshots, which the readout scales by ``2^-L``.

When an update turns the engine's enable from 0 to 1, every context's count is
set to its ``start`` and no period is running. A context whose start is not 0
then begins with a short period of ``2^L - start`` snapshots, or of one
snapshot when the start is ``2^L`` or more. Its snapshots are summed into the
banks but send no matrix, and the ``matrices`` counter does not count it. Every
later period starts at count 0, not at the start count, and is full. Software
uses the start counts to space the period ends of many contexts. A short
period is a running period, so its configuration is in use until its last
snapshot has been issued.

A final snapshot is issued only while the raw buffer is free. Its issue waits
otherwise, and ``snap_ready`` falls once both halves of the snapshot buffer are
full. The snapshot that ends a short period never waits for the raw buffer.

4.2 Accumulation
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
period's first snapshot then clears each word before it is read. This holds
for a short period too, so the sums of a period that a restart dropped never
reach a matrix. The raw buffer holds
``SLOTS`` entries per bank, and an entry that no last product of the final
snapshot writes keeps its earlier value (zero after a core reset).

4.3 Readout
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
free again once pass 2 has ended. The matrix buffer that the scaler fills is
free again once its contents have moved to the buffer that the streamer
reads.

The scaler issues one weight word a cycle through the nine stages below.
The weight table's capture register lies at the south edge and the matrix
store at the north edge, so the word's fields are registered in stage 3
before they address the store and the raw buffer. The hole ends are
registered as one-hot selects of the store's 48 words, so that no decoder
lies between the register and the store's read select.

.. table:: Scaler pipeline

   =====  ========  ===============================================================
   Stage  Name      Work
   =====  ========  ===============================================================
   0      issue     weight table address
   1      access    macro read
   2      decode    capture register, hole mask, slot error, conflict check
   3      lookup    fields and one-hot hole ends registered, store and raw reads
   4      select    store values and raw-buffer section words registered
   5      operand   operand selected
   6      product   multiplier inputs
   7      sum       partial products added
   8      total     result rounded and saturated, store written at the stage's end
   =====  ========  ===============================================================

With the start pulse in cycle 0 and no ring access, pass 1 issues lag ``k``
to stage 0 in cycle ``k + 2``, and its last entry is in stage 3 in cycle 52.
Pass 2 begins in the cycle after the one in which the last entry of pass 1
is first in stage 3. Its first hole is issued to stage 0 one cycle later,
while that entry is in stage 5, and reaches stage 2 while the entry is in
stage 7. ``done`` is asserted in the first cycle in which no hole is pending
and stages 0 to 8 are empty, which is the cycle after the last entry was in
stage 8.

A hole in stage 2 whose ``lo`` or ``hi`` is the lag of an entry in stages 3
to 7 is dropped and issued again, together with the holes issued after it.
An entry in stage 8 writes the store at the edge before the hole's lookup,
so it is not a conflict. The first hole of pass 2 is therefore dropped once
when one of its ends is lag 47, unless a ring access holds it in stage 0. A
ring access to the weight table holds stage 0 for one cycle while the later
stages go on, so a dropped hole reaches stage 2 again four cycles after the
drop, or five when the access takes its issue cycle.

The scaler alone (``make scaler-cycles``, without ring accesses) asserts
``done`` 58 cycles after the start pulse with every lag present. With 46
holes at lags 1 to 46 whose ends are the present lags 0 and 47, it takes 112
cycles. The first hole is dropped in cycle 56 and is in stage 2 again in
cycle 60, and the last hole is in stage 8 in cycle 111.

In general, with ``n`` holes (``n`` at least 1), hole ``k`` is issued to
stage 0 in cycle ``53 + k``, so ``done`` comes ``62 + n`` cycles after the
start pulse, plus four for each drop. While every hole's ends are present
lags or lags of 48 or more, only the first hole can be dropped, and only
once, because every entry of pass 1 has left stage 7 by the time it
returns. At most 47 holes have a present end, so such a table takes at most
62 + 47 + 4 = 113 cycles. The bound is reached by 47 holes at lags 0 to 46
whose ends are lag 47, the only present lag. With 48 holes, every end reads
zero and nothing is dropped, which gives 110 cycles.

A hole whose end is the hole just before it is dropped twice and passes stage 2 nine
cycles after that hole, so a chain of 47 such holes takes 477 cycles. With
such a table the scaler, not the streamer, sets the matrix rate. A matrix
then takes the final snapshot's issue, its products' way to the raw buffer
and the readout, and contexts pace the input when they average fewer than
about 20 snapshots with three lanes, or 14 with two.

4.4 Throughput
--------------

A snapshot takes ``max(count[cfg], 2)`` issue cycles, which is the busiest
bank's share of its products when the schedule is packed. With a balanced
configuration of 78 products this is 26 cycles (39 with two lanes). With
counts of 0 to 4 the input sets the rate: 3, 3, 3.5, 4 and 4.5 cycles a
snapshot. An update takes three issue cycles between snapshots, and it is
served ahead of a waiting snapshot. A matrix streams in 312 cycles with
``mat_ready`` high, so contexts whose period ends average at least 12
snapshots apart do not slow the input.

4.5 Saturation flags
--------------------

Two sticky status flags record that a result was limited, so that the
direction-of-arrival solver can tell a clipped matrix from a clean one.
``sat_output`` (status bit 43) is set when the readout limits the I or the Q
part of a lag value to 16 bits, and ``sat_sum`` (status bit 44) is set when
a bank limits a real or an imaginary lag sum to 32 bits. They were added
after release 1.3 as an ECO on its routed layout. The ports, the ring and its
segments keep their widths, and status bit 45 stayed zero until the
input-held flag (section 4.6).

A bank limits a sum when ``sat32`` changes the value loaded into ``A`` in B3,
that is, when the loop operand plus the product lies outside
-2^31 .. 2^31-1. A sum that reaches a limit exactly is not limited, and a
clear never is. The readout limits a value when ``sat16`` changes it in
stage 8 of pass 1. Pass 2 never limits a value, because an interpolated value
lies between its two ends. Each flag is taken off its pipeline through event
registers, as listed below.

.. table:: Saturation registers

   ======================  ====  ===============  ==========  ================================================
   Register                Bits  Clock            Reset       Loaded with
   ======================  ====  ===============  ==========  ================================================
   bank ``saturated``      1     ``bank_clk``     core, to 0  B3 valid and (real or imaginary sum limited), at
                                                              the edge that loads ``A``; one in each bank
   scaler ``saturated``    1     ``stage_clk``    core, to 0  stage 8 valid and (I or Q value limited), at the
                                                              edge that writes the store
   ``sat_output``          1     ``core_clk``     core, to 0  sticky, set by the scaler's event register
   ``sat_sum``             1     ``core_clk``     core, to 0  sticky, set by any bank's event register
   ======================  ====  ===============  ==========  ================================================

The event registers sit on their pipeline's gated clock. A bank's gate is
open while any of its valid bits is set, which includes the cycle after an
event, when the product is in B4. The scaler's gate is open until the cycle
of ``done``, which comes after the last value has left stage 8. Each event
register therefore loads a zero before its clock stops, and never holds an
event longer than one cycle. The cycle in which an event
register holds the event is called the event cycle. It is the cycle after B3
for a bank (``t+4`` for a product that enters the bank in cycle ``t``), and
the cycle after stage 8 for the readout.

The loop itself gains no logic. In the routed layout the limit condition of
each sum already exists as one net for the upper and one for the lower
limit, four in each bank, which the loop's saturation mux reads. The ECO
finds them by simulating release 1.3's final netlist against the function
above. Each is read by a buffer of its own, or an inverter where the net
carries the complement, on a net of its buffer tree that has room under
the Liberty's fanout limit of 8 and at the centre of that net's pins. The
loop net so gains one pin and no wire, and the buffer drives the wire to the
bank's OR gate, which lies at the centre of the four buffers. The scaler's
two overflow nets are taken in the same way.

A sticky flag is set at the end of an event cycle, together with the other
sticky errors, and stays set until an update with ``clear_errors`` applies
or a core reset. A clear that applies in cycle ``u`` clears events whose
cycle ended before ``u`` and keeps an event in cycle ``u`` or later, so an
event in the update's own cycle stays set, as for the other sticky errors.
The flags tell that a value was limited since the last clear, not which
matrix holds it. An event between the capture that the host reads and the
update that clears the flags is cleared without being seen, as for the
sticky errors.

``status_hold`` and ``status_copy`` grow to 45 bits and carry the flags as
bits 44:43 with the rest of the status. A flag set at the end of cycle ``e``
is in every ``status_hold`` load at the end of cycle ``e+1`` or later, so the
first status copy that can show it is the first one whose load comes after
that edge. By the bound of section 3.3, a capture 9 ring cycles or more after
the end of the event cycle reads the flag.

A core reset clears the event registers and both flags at once, together
with the bank and scaler pipelines, so no event of a product or value from
before the reset can set a flag after it. The first copy after a core reset
can still show the flags from before it, as for the rest of status, and
every capture 13 ring cycles or more after ``rst_n`` rises reads them as 0,
unless an update has been applied since. A ring reset leaves the flags set
in the core and clears ``status_copy``. The first copy after it, at the 5th
ring edge, holds ``status_hold`` as the core last loaded it, which can be
older than the ring reset, and every capture from the 12th ring edge on
reads the flags as in steady operation. With two lanes only banks 0 and 1
exist and set ``sat_sum``.

The change adds about 60 cells, as estimated below. The bank registers lie
beside the loop registers in each bank channel, the scaler's beside its stage
8 registers, and the flags and the status bits beside the status logic. A
wire from a bank or the scaler to the flags gets a repeater every 600 um.

.. table:: Cells added by the saturation flags (estimate)

   ==========================================================  ==========  =====
   Item                                                        Flip-flops  Cells
   ==========================================================  ==========  =====
   Buffers or inverters at the limit and overflow nets         --          14
   Bank event registers with the OR of their limits (3)        3           9
   Scaler event register with the OR of its overflows          1           3
   Sticky flags with their set and clear                       2           5
   ``status_hold`` and ``status_copy`` bits 44:43              4           10
   Capture of bits 44:43 into the ring                         --          2
   Repeaters on the wires to the flags, hold and slew repair   --          17
   Total                                                       10          60
   ==========================================================  ==========  =====

Every added flip-flop is a scan flip-flop on a chain of its own clock. Each
is stitched in just ahead of the nearest register on its own clock leaf, or
of its clock where that leaf has none, so that no chain's ends change. The
ECO times the hold of every new shift link in mode ``shift`` and puts a delay
cell on any link under 0.05 ns.
Chains 0 to 6 gain the eight new core registers and chain 7 gains the two
bits of ``status_copy``. The chain lengths of both layouts, as the scan-shift
check traces them, are given below (release 1.3 in run r51, release 1.4 in
run r54).

.. table:: Scan chain lengths

   =====  ===========  ===========
   Chain  Release 1.3  Release 1.4
   =====  ===========  ===========
   0      1,674        1,679
   1      1,670        1,671
   2      1,676        1,676
   3      1,675        1,677
   4      1,676        1,676
   5      1,676        1,676
   6      1,676        1,676
   7      667          669
   Total  12,390       12,400
   =====  ===========  ===========

4.6 Input-held flag
-------------------

Section 4.4 gives the pace that the engine keeps: a snapshot takes
``max(count, 2)`` issue cycles against the sender's three beats, and
contexts whose period ends average fewer than 12 snapshots apart, long hole
chains (section 4.3) or a low ``mat_ready`` make the readout and the stream
set the pace. The engine then paces the input through ``snap_ready``, and
until this flag software could not see that it did. The sticky status flag
``input_held`` (status bit 45) records that the sender was held back, so
that software can tell an input paced by the engine from one that kept up.
It was added after release 1.5 as a change in the metal and via masks, from
the spare cells of section 5.1. The ports, the ring and its segments keep
their widths.

The snapshot buffer raises ``held_off`` in every cycle in which
``snap_valid`` is high while both halves are full:

.. code-block:: text

    held_off   = snap_valid & full[0] & full[1]
    input_held <= (clear ? 0 : input_held) | held_off      (core_clk, core reset to 0)

A half is full from the cycle after its third beat is stored until the end
of the last issue cycle of its snapshot, so the term covers a snapshot that
is issued, one that waits for the raw buffer (section 4.1) and one held by
an update. ``snap_ready`` is low in every such cycle, because the ready
register loads from the state of the halves in the cycle before. The other
causes of ``snap_ready`` low set nothing: a core reset, which empties both
halves, a disabled engine with a half free, the cycle after an update
applies, and the ready register's look-ahead, which drops ``snap_ready`` for
one cycle when one half is full and the beat at the pins could complete a
snapshot into the other. These are the host's own actions or cost the
sender at most one cycle. A disabled engine whose halves are both full sets
the flag, since the stored snapshots, not the enable, hold the beat. Only a
first beat, or a beat while no snapshot is partly received, can meet two
full halves: a later beat of a snapshot follows a first beat that was
accepted into a free half.

``clear`` is the clear of the sticky errors and the saturation flags (section
4.5), so the flag is cleared by an update with ``clear_errors`` that applies
in cycle ``u`` for events before ``u`` and set again by an event in ``u`` or
later. No half is released in the cycle of an update, so a sender that keeps
its beat offered and is held back in ``u`` is held back in ``u+1`` as well. An event in cycle ``n`` sets the
flag at the end of ``n``, the ``status_hold`` load at the end of ``n+1`` is
the first to show it, and a capture 9 ring cycles or more after the end of
``n`` reads it (section 3.3). ``status_hold`` and ``status_copy`` grow to 46
bits and carry the flag as bit 45. A core reset clears the flag with the
halves, and a ring reset leaves it set in the core, as for the saturation
flags. An event between the capture that the host reads and the update that
clears the flag is cleared without being seen.

A sender that offers a beat only in cycles in which ``snap_ready`` is high
never sets the flag and loses no cycle. A sender that holds ``snap_valid``
high sets it whenever the engine falls behind: on the balanced configuration
(26 issue cycles) from its third snapshot on.

5 Floorplan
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
under the north edge for the output tag pins. Neighbouring sandwiches stand
2 um apart, as do the two tables, because the kit's SRAM layouts draw NWell
and metal up to their outline and abutted macros break the kit's spacing
rules. Halos are 5 um or less on pin edges. The matrix store and streamer lie at the centre of the north edge, the
snapshot buffer and element selects west of them, the scaler between the raw
buffer and the store, and the ring at the west edge.

The channel of a sandwich holds its bank's pipeline from B0 to the write
(section 6.1). The capture register ``C`` is placed by script in a row in
front of each macro's read-data pins, and ``W1`` in a row in front of its
write-data pins. The loop registers (``A``, ``X``, the B3 product and the loop
select, with copies for each half word where needed) form one compact group
at the channel's west mouth. They are clocked from one branch of the bank's
clock gate, so clock pessimism cancels on the loop.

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

5.1 Spare cells
---------------

Release 1.5 holds groups of spare gates and scan flip-flops, so that a fault
found after the base masks are made can be fixed by a change of the metal
and via masks alone. They were placed into release 1.4's routed layout as a
scripted stage. No start cell moved, and only the spares' tie nets were
routed. The function is that of release 1.4.

One group holds the cells below. The kinds are those that release 1.4's
saturation-flag change used, which a control or status fix needs as well.
The OR gate serves also as a two- or three-input OR with its other inputs
left tied, and an inverter whose input stays tied low gives a logic 1 where
a fix needs one.

.. table:: Cells of one spare group

   =====  ========================  =====  ==========  ==================================================
   Kind   Cell                      Count  Area (um2)  Use in release 1.4's change
   =====  ========================  =====  ==========  ==================================================
   flop   ``sg13g2_sdfrbpq_1``      1      63.5        event and flag registers, status bits
   mux    ``sg13g2_mux2_1``         2      36.3        status holding and copy loads
   andor  ``sg13g2_a21o_1``         2      25.4        sticky set and clear, ring capture
   or     ``sg13g2_or4_1``          1      14.5        OR of a bank's four limits, OR2 and OR3
   and    ``sg13g2_and2_1``         2      18.1        event qualified by its valid bit
   inv    ``sg13g2_inv_2``          2      14.5        taps of complemented nets, logic 1
   buf    ``sg13g2_buf_4``          1      14.5        taps, repeaters, a split of a full net
   delay  ``sg13g2_dlygate4sd3_1``  1      16.3        hold on a new input
   tie    ``sg13g2_tielo``          4      29.0        ties of the group's 29 inputs
   Total                            16     232.2
   =====  ========================  =====  ==========  ==================================================

Every input of a group is tied low, at most eight inputs to one tie cell,
which is the Liberty's fanout limit. No node of a spare floats. With all
inputs low, the flip-flop is held in reset with its clock low and its
output at 0, the inverters' outputs rest at 1 and every other output rests
at 0. The outputs are left unconnected. The flip-flops are on no clock
tree and no scan chain, draw no clock power and are never loaded. The
leakage of a group is 3.1 nW at typical by the Liberty's state average, or
0.3 uW for the block. Every spare and tie cell and every tie net is marked
do-not-touch.

The names are ``spare_gNN_KINDi`` for the cells and ``spare_gNN_tieK`` for
the tie cells, whose nets are ``spare_gNN_tieK_low``. ``NN`` is the group
number and ``i`` the index within the kind. ``make handoff`` writes the list
of spares, as described in the integration notes.

Reach
~~~~~

The reach of a group is the longest wire that a metal-only change can run
from a spare without a repeater. The spare gates are of drive 1 or 2 and
must drive their wire alone. The table below, printed by
``make repeater-table`` with the wire of section 6.3, gives each spare's
delay and output slew into one gate input at the slow corner.

.. table:: Spare cells driving a wire at the slow corner (delay ps, slew ps)

   ========================  ==========  ==========  ==========  ==========
   Cell                      100 um      200 um      250 um      400 um
   ========================  ==========  ==========  ==========  ==========
   ``sg13g2_sdfrbpq_1``      462, 158    546, 266    589, 321    720, 489
   ``sg13g2_mux2_1``         311, 160    397, 268    440, 322    571, 490
   ``sg13g2_a21o_1``         302, 155    387, 264    430, 319    561, 488
   ``sg13g2_or4_1``          385, 170    474, 277    518, 331    651, 496
   ``sg13g2_and2_1``         256, 150    340, 260    383, 316    513, 485
   ``sg13g2_inv_2``          127, 96     191, 148    218, 174    291, 256
   ``sg13g2_buf_4``          199, 62     226, 89     241, 103    288, 151
   ``sg13g2_dlygate4sd3_1``  755, 172    844, 278    887, 332    1020, 498
   ========================  ==========  ==========  ==========  ==========

At 200 um every drive-1 spare holds its slew under 300 ps, the bound of
section 6.3, and at 250 um none does. The reach is therefore 200 um,
measured Manhattan from a cell to the centre of a complete group. A fix
within one group adds at most two such wires and two gates to a path,
about 0.4 ns for each wire and 0.3 ns for a gate between, 1.1 ns in all.
Control and status paths have several ns of slack, so such a fix fits the
7.272 ns period there.

The wire into a spare extends a net of the design, which its own driver
must then drive. A net can be tapped only while its routed length plus the
added wire stays within its driver's length for a 300 ps slew (section 6.3:
230 um for drive 1, 470 um for drive 2, 730 um for drive 4). A net without
that room is tapped through the group's ``sg13g2_buf_4`` placed as the
net's new load, or the fix needs new placement.

The bank loops and the product lanes are not to be fixed with spares. On
release 1.4's layout the loops keep 0.76 to 1.04 ns of setup slack at slow
(the saturation-flag ECO's final report, run r55), and a tap's load with one
spare gate and a buffer adds 0.5 to 0.6 ns even with no wire, which would
leave bank 2's loop under the 0.364 ns goal. The loop registers also spread
over 640 to 780 um of their channel, so one group serves only part of
them.

Placement
~~~~~~~~~

The groups lie on a lattice over the core. Rows are 185 um apart, starting
92.5 um below the core's south edge, and a row holds a group every 370 um,
starting 370 um west of the core's west edge, with alternate rows offset by
185 um. A point of such a lattice covers every place within 185 um
Manhattan, which leaves 15 um of the reach for the spread of a group's
cells. A lattice point beyond the core is pulled onto the core's edge, and
one on a macro goes to the nearest place 15 um beyond one of the macro's
edges, into a bank channel or a strip beside it. Seven groups are anchored
first at the centres of the registers that fixes most often touch, and a
lattice point within half a pitch of a group already placed is dropped.
The groups are then built, and each group's cells are packed, widest first,
into the free row sites nearest its place, which the fill cells of release
1.4 mark, so that no other cell moves. Dropped and moved points, and the
packing, which shifts a group's centre by up to about 60 um where free sites
lie on one side only, leave places uncovered. A group is therefore added at
the standard cell farthest from the centres of the groups built so far,
until every standard cell lies within 190 um of a group's centre, which
leaves 10 um of the reach to the legalizer. The anchored groups are listed
below.

.. table:: Anchored spare groups (centres as packed in run r56)

   =====  =============================================  =====================
   Group  Registers at whose centre it is placed         Centre (um)
   =====  =============================================  =====================
   g00    bank 0 loop (``sum_*``)                        1,954, 1,007
   g01    bank 1 loop                                    2,011, 622
   g02    bank 2 loop                                    1,737, 223
   g03    control ring shift registers (``ring``)        596, 329
   g04    status holding register                        243, 372
   g05    scaler                                         998, 798
   g06    matrix output register (``mat_data``)          1,356, 1,497
   =====  =============================================  =====================

The legalizer then runs with every other cell locked, the tie nets are
routed incrementally, and the fill is placed again.

This gives 106 groups, 7 anchored, 71 on the lattice and 28 added for
cover, with 1,696 cells (106 flip-flops, 1,166 gates and 424 tie cells) and
24,617 um2. Release 1.4's cell area of 1,446,184 um2 grows to about
1,470,802 um2, within the goal of 1,474,336 um2. A group of two flip-flops
(303.0 um2) would have taken about 32,100 um2 at this count and broken that goal,
so a group holds one, and a fix that needs two takes them from two groups.

Use
~~~

A spare is put to use by a metal-only change, made by the procedure of
``eco/spares/metal.tcl``. Its change file names pins and nets. Each pin is
disconnected from its tie net and connected to the named net, and only the
changed nets are routed again, with every cell, the fill and all other
wiring in place. Every change is followed by the whole sign-off, at both
corners, on the changed layout, and the views are issued again. A spare
flip-flop joins the design as follows.

- ``CLK`` goes to a clock leaf of the same clock-gate branch as the
  registers that the flip-flop works with, so that its clock arrives with
  theirs, and only to a leaf with fewer than eight sinks whose buffer lies
  within 30 um of the flip-flop. The added wire and pin (about 9 fF) slow
  that leaf by about 11 ps at slow, for all its sinks. A leaf farther away
  slows its sinks by tens of ps and can break the leaf span of section 3.4,
  so such a fix needs new placement.
- ``RESET_B`` goes to a reset net of the same domain with fewer than eight
  loads, or to a spare inverter's output where the register has no reset.
- ``SCE`` goes to the scan enable. Nearly every scan enable net already
  carries eight loads, so the group's ``sg13g2_buf_4`` is put into the
  nearest one. It takes one load of that net, and drives that load and the
  spare's ``SCE``, which leaves the net's load count as it was.
- ``SCD`` takes the scan input of the register on the same leaf that the
  flip-flop is stitched ahead of, and ``Q`` drives that register's ``SCD``.
  On one leaf the new shift link sees no skew, so it holds without a delay
  cell, and the chain's ends do not change. The chain grows by one
  flip-flop, and its length is issued with the views.

5.2 Input-held flag wiring
--------------------------

Release 1.6 adds the sticky flag ``input_held`` (section 4.6) as a
metal-only change on release 1.5's layout. Three spare groups near the
snapshot buffer's half flags and the status and ring logic give the three
new registers and their gates, and every cell and the fill stay in place.
The change file is ``eco/input_held/change.txt``, applied by the procedure
of section 5.1. The new registers and the logic that loads them are shown
below, with the RTL name that each one takes.

.. table:: Spare cells put to use

   ====================  ===================  =================================  ==========================================
   Cell                  RTL equivalent       Inputs                             Output
   ====================  ===================  =================================  ==========================================
   ``spare_g22_and0``    ``full[0]`` and      the two half flags                 ``held_snap_full``
                         ``full[1]``
   ``spare_g22_and1``    ``held_off``         ``net109`` (``snap_valid``         ``held_event``
                                              after its input buffer),
                                              ``held_snap_full``
   ``spare_g22_inv1``    repeater             ``held_event``                     ``held_event_n``, 308 um to g03
   ``spare_g03_inv1``    repeater             ``held_event_n``                   ``held_event_core``
   ``spare_g03_andor0``  set and clear        ``input_held``, ``_026185_``       ``held_flag_next``
                                              (``!clear``), ``held_event_core``
   ``spare_g03_flop0``   ``input_held``       ``held_flag_next``                 ``input_held``
   ``spare_g03_inv0``    repeater             ``input_held``                     ``input_held_n``, 288 um to g22
   ``spare_g22_inv0``    repeater             ``input_held_n``                   ``input_held_status``
   ``spare_g22_mux0``    hold load            ``status_hold_45``,                ``held_hold_next``
                                              ``input_held_status``, load
                                              (``status_eco_inv_2_net``)
   ``spare_g22_flop0``   ``status_hold[45]``  ``held_hold_next``                 ``status_hold_45``
   ``spare_g22_mux1``    copy load            ``status_copy_45_repeat``,         ``held_copy_next``, 234 um to g04
                                              ``status_hold_45``, copy
                                              (``status_eco_split_net25159``)
   ``spare_g04_flop0``   ``status_copy[45]``  ``held_copy_next``                 ``status_copy_45``
   ``spare_g04_buf0``    repeater             ``status_copy_45``                 ``status_copy_45_repeat``, 221 um to g22
   ``spare_g22_andor0``  ring capture         ``status_copy_45_repeat``,         ``held_ring_next`` into ``ring[45]``'s D
                                              capture (``net2``, after the
                                              port's input buffer), the
                                              register's former D
                                              (``_070661_``)
   ``spare_g03_buf0``    scan enable          ``scan_enable_132``                ``spare_g03_flop0`` and ``head_ready``
   ``spare_g22_buf0``    scan enable          ``scan_enable_51``                 both other spare flip-flops and
                                                                                 ``status_hold[36]``
   ====================  ===================  =================================  ==========================================

The ring's capture of bit 45 was zero, so ``ring[45]``'s former next state
is zero whenever ``ring_capture`` is high. OR-ing ``ring_capture &
status_copy[45]`` into it gives the RTL's capture without touching the
other terms. ``net109`` is the output of the port's input buffer
(``input109``, ``sg13g2_buf_4``), so the port's own net gains no load, and
the abstract and the Liberty models' pin loads stay as they were.

Each spare flip-flop joins its clock, reset and chain as follows. The
chains are traced on the changed layout's netlist.

.. table:: Spare flip-flops put to use

   ===================  ==========================================  ============  ==================  ================================
   Flip-flop            Clock leaf (buffer distance, sinks before)  Reset         Scan enable         Chain place
   ===================  ==========================================  ============  ==================  ================================
   ``spare_g03_flop0``  ``clknet_leaf_317_clk_regs`` (28 um, 7)     core,         ``spare_g03_buf0``  chain 0, between
                                                                    ``net20309``                      ``errors[3]`` and ``head_ready``
   ``spare_g22_flop0``  ``clknet_3_5__leaf_u_control.status_clk``   none,         ``spare_g22_buf0``  chain 0, between
                        (49 um, 6)                                  tie-high                          ``status_hold[40]`` and
                                                                                                      ``status_hold[35]``
   ``spare_g04_flop0``  ``clknet_leaf_5_ring_clk_regs`` (20 um, 4)  ring,         ``spare_g22_buf0``  chain 7, between
                                                                    ``net19421``                      ``status_copy[19]`` and
                                                                                                      ``status_copy[20]``
   ===================  ==========================================  ============  ==================  ================================

The distances are Manhattan, between the centres of the flip-flop and the
leaf buffer. Chain 0 grows from 1,679 to 1,681 flip-flops and chain 7 from
669 to 670. Each spare is stitched between two registers of its own leaf,
so every new shift link joins two flip-flops on one leaf.

The rules of section 5.1 are not all met as written, because no group near
these registers offers better, and a metal-only change cannot add or move a
cell. Each exception is listed below.

- No group lies within 30 um of a ``status_clk`` leaf buffer. The nearest
  are 49 um from g22 and g04. Bit 45 of the holding register takes the leaf
  49 um away, which keeps it on the holding register's own clock-gate
  branch. That leaf's driver is a ``sg13g2_buf_16``, so the added wire
  slows its other five sinks by only a few ps.
- ``snap_valid`` now reaches a register through four gates, against the
  rule of interface section 1 that a data input meets a register through
  at most one. The flag's path keeps 1.21 ns of setup slack at slow against
  1.86 ns at ``valid_q``, and the port's setup arc in the slow Liberty
  model grows by about 0.74 ns.
- Four wires run past the reach of 200 um: ``held_event_n`` (308 um) and
  ``input_held_n`` (288 um) from ``sg13g2_inv_2`` repeaters, and
  ``status_copy_45_repeat`` (221 um) and ``held_scan_enable_status``
  (245 um) from ``sg13g2_buf_4`` cells, within those drives' lengths of
  section 6.3. ``held_copy_next`` runs 234 um from a ``sg13g2_mux2_1``, with
  193 ps of slew at slow.
- ``_070661_``, the former D net of ``ring[45]``, now runs 122 um to g22
  from its ``sg13g2_a21oi_1`` and reaches 373 ps of slew at slow, past the
  300 ps bound of section 6.3. No spare lies nearer ``ring[45]``. The path
  has 21 ns of slack in the ring's 50 ns domain.
- ``_026185_`` (``!clear``) already had 661 ps of slew at slow from its
  ``sg13g2_nand2_2`` over 598 um, and gains 11 um (635 ps after routing).
  Its own group's buffer serves the scan enable, and no other is near.
- ``spare_g04_flop0`` takes its scan enable from g22's buffer, 245 um away,
  because g04's buffer repeats the flip-flop's output to g22. The holding
  bit's ``RESET_B`` goes to the tie-high net ``tie_shared_net_47`` (two
  loads), since both of g22's inverters repeat signals.

The new paths' slacks at slow, from the sign-off of run r60, are given
below with the estimates that the reach table gave before routing.

.. table:: New paths at slow (ns)

   ==========================================  ===========  ===========  =========
   Path                                        Setup est.   Setup        Hold
   ==========================================  ===========  ===========  =========
   ``snap_valid`` to ``input_held``            2.4          1.212        0.847
   ``status_load`` to ``status_hold[45]``      5.7          3.663        0.810
   ``status_hold[45]`` to ``status_copy[45]``  crossing     6.123        1.031
   ``ring_shift`` to ``ring[45]``              48           21.211       0.672
   ==========================================  ===========  ===========  =========

The estimate for ``snap_valid`` left out the hold delay cell and the buffer
already on that input (about 1.05 ns at slow).

The changed nets are routed with guides on Metal2 to Metal4 only, so that
Via4, Metal5, TopVia1 and TopMetal1 keep release 1.5's shapes, and only
the masks of Metal1 to Metal4 and Via1 to Via3 that carry changed shapes
are made again.

6 Timing budget
===============

The period is 7.272 ns, of which 220 ps is uncertainty, and a 5% derate
applies to every path. The paths that set the pipeline are listed below.

.. table:: Budgets at the slow corner

   ===============================  ===============================================  ===============================
   Path                             Estimate                                         Plan
   ===============================  ===============================================  ===============================
   macro read to capture register   5.35 x 1.05 + 0.35 setup + 0.22 = 6.2 ns         capture register at the pins
   accumulate loop                  2:1 select 0.2, 25-bit add, saturation select,   one cycle, registers grouped
                                    about 4.6 ns in all
   12 x 12 complex product          about 6 ns unpipelined                           two stages, carry-save between
   32 x 16 scaling                  about 6 ns unpipelined                           three stages
   macro input hold                 0.89 to 1.02 ns slow, 0.36 to 0.38 fast          delay cells on macro inputs
   snapshot in, matrix out          3.3 ns in, 2.9 ns out outside                    register at the pin
   ring in and out                  25 ns outside on 50 ns                           register at the pin
   ===============================  ===============================================  ===============================

6.1 Bank pipeline
-----------------

The bank's accumulate loop takes one cycle, because products on one bank word
may come on consecutive cycles. A product that enters its bank in cycle
``t`` must reach its macro's write port within five cycles. It drives port B
in cycle ``t+5`` and is written at the edge that ends that cycle. The loop is
kept apart from the macro pins by one register on each side. The bank's data registers are listed below for that product. Each
holds 32 bits of the real and 32 bits of the imaginary half.

.. table:: Bank data registers

   ========  ====  ==========  ==============================================
   Register  Bits  Loaded      Content
   ========  ====  ==========  ==============================================
   ``C``     64    end of t+1  capture register, the macro read data
   ``X``     64    end of t+2  operand of the loop
   ``A``     64    end of t+3  accumulator
   ``W1``    64    end of t+4  write register, ``A`` one cycle later
   ``W2``    64    end of t+5  ``W1`` delayed by one cycle
   ``W3``    64    end of t+6  ``W1`` delayed by two cycles
   ========  ====  ==========  ==============================================

A first hit in a first snapshot is called a clear. A product ``p`` that
enters the bank in cycle ``t`` is handled as follows.

.. table:: Bank pipeline (product enters at cycle ``t``)

   =====  ======  ========================================================================
   Cycle  Stage   Action
   =====  ======  ========================================================================
   t      B0      address to port A; word compared with the products 1 to 5 cycles
                  older; no read on any match or on a clear
   t+1    B1      macro read; pre-select and loop select registered
   t+2    B2      ``C``, the newest matching older result, or zero on a clear, into ``X``
   t+3    B3      loop, ``A = sat32((loop select ? A : X) + p)``
   t+4    B4      ``A`` copied into ``W1``
   t+5    W1      ``W1`` drives port B, and the word is written at the end of the cycle;
                  raw-buffer forward from ``W1``
   =====  ======  ========================================================================

The read whose address is sampled at the end of B0 sees only the writes made
strictly before that edge. The products 1 to 5 cycles older are therefore not
yet in the macro, and their results are taken from the pipeline. In B3 the
result of the product one cycle older stands in ``A``. In B2 the result of the
product two cycles older stands in ``A``, three older in ``W1``, four older in
``W2`` and five older in ``W3``. The pre-select names which of ``C``, ``A``,
``W1``, ``W2`` and ``W3`` holds the newest result for a product 2 to 5 cycles
older on the same word, and ``C`` when there is none. The loop select is set
when the product one cycle older hit the same word and the product is not a
clear. The product five cycles older is written at the very edge at which
the read address is sampled, and the rule that no read is issued on any match
keeps the macro from reading a word in the cycle in which it is written.

A clear issues no read and its pre-select selects nothing, so ``X`` is loaded
with zero. With the loop select low, ``A`` takes the product alone, which
clears the word for the new period.

The write of a product is skipped only when the product one cycle younger
hits the same word, because that product's write follows one cycle later and
carries the newer sum. Every rule counts cycles, and an empty cycle carries a
valid bit of zero.

The loop is one 2:1 select, the 25-bit add of the low bits, and the
saturation select, which the flags of the upper bits and the carry of the low
add decide. ``A`` has two loads outside the loop, ``W1`` and ``X`` (for a
product two cycles older), and each is a full-cycle path. The raw-buffer
forward is taken from ``W1``, never from ``A``.

The loop was separated from the pins because of the routed layouts of the
frozen RTL. There the loop ended on the capture registers at the read-data
pins and on ``A`` at the write-data pins, so its registers belonged to the
pin rows, which span about 665 um of the macro's 703 um edge. The worst loop
path started at the one-hot source register and crossed the channel through
fanout buffers, and setup was missed by 0.83 ns at the slow corner.

6.2 Raw-buffer forward and readout start
----------------------------------------

A last hit in a final snapshot also writes its result into the bank's section
of the raw buffer. The forward is taken from ``W1`` in cycle ``t+5``, together
with the macro write, and the raw buffer is written at the end of that cycle.
This is two cycles later than in the pipeline of the frozen RTL. The write
skip gates only the macro write. A last hit whose write is skipped, because
the next period's clear follows it on the same word one cycle later, still
makes its forward.

The readout therefore starts on a token, not on a count of issue cycles. The
token marks the last schedule word of the final snapshot and travels with it
through the product lane and down the bank's valid pipeline, whether or not
that word has a valid product in the lane. When the token reaches the ``W1``
stage, every raw-buffer write of the final snapshot is made at the end of
that cycle, and the readout takes the token as its start. The readout reads
the raw buffer only in later cycles. The raw buffer is not written again
until the scaler has read it, because the next final snapshot is issued
only while the raw buffer is free (section 4.1).

The raw-buffer bus carries ``W1`` only in a cycle with a forward and is zero
otherwise. Every raw-buffer word loads only in such a cycle, so this changes
no stored value, and the bus no longer switches the data pins of all 3,072
raw-buffer registers in every cycle (section 3.5).

The valid, word and flag pipeline from B0 to the write keeps its asynchronous
core reset, so a core reset in mid-pipeline leaves no write or forward
pending. A reset that falls inside the macro's setup window at the write port
can corrupt the word being written. This is harmless, because a core reset
ends every running period, so every word is cleared by the first hit of the
next period before it is read (section 4.1).

6.3 Wires and drive strength
----------------------------

The kit's Liberty lets a drive-1 cell drive 300 fF, about 1.5 mm of wire,
so the limits alone keep weak cells off no net. Each net's driver is
therefore sized for its length. The table below is made by
``make repeater-table`` from the slow Liberty and the fitted signal wire of
``flow/rc.tcl`` (1.585 ohm/um, 0.198 fF/um). For each buffer it gives the
spacing at which a line of such buffers is fastest, that line's delay, and
the longest wire that the buffer drives into one gate input with its output
slew under 300 ps.

.. table:: Repeated wire at the slow corner

   =================  ==========  ============  ==========  =====================
   Buffer             Input (fF)  Spacing (um)  ps per mm   Slew under 300 ps to
   =================  ==========  ============  ==========  =====================
   ``sg13g2_buf_1``   2.1         1,390         1,233       230 um
   ``sg13g2_buf_2``   2.5         1,220         823         470 um
   ``sg13g2_buf_4``   3.5         980           616         730 um
   ``sg13g2_buf_8``   8.0         720           472         850 um
   ``sg13g2_buf_16``  15.9        710           419         890 um
   =================  ==========  ============  ==========  =====================

The cells are slow against the wire, so repeaters pay only on nets of
several hundred um. Repair inserts one wherever a wire runs longer than
720 um, the spacing of ``sg13g2_buf_8``. After every setup repair, a chain
of three or more repair buffers is cut to its last buffer where the wire
left, from the chain's driver to that buffer, is at most 720 um, because
one sized buffer then does the chain's work. A chain over a longer wire
stays, since its buffers may be repeaters.

Below that length the driver's own resistance sets the delay. Driving a
wire and four gate inputs (10 fF), a drive-1 buffer is slower than a drive-2
buffer by 22 ps at 50 um, 40 ps at 100 um and 76 ps at 200 um, and its edge
at 100 um (182 ps) costs the next gate about 20 ps more. The drive-2 cell's
larger input costs its own driver under 10 ps. A drive-1 cell therefore
drives no net longer than 100 um, and the least drive follows the length as
given below. Length is the half-perimeter of the net's pins.

.. table:: Least drive by net length

   ===============  ===========  =========================================
   Length (um)      Least drive  Where the family has no such cell
   ===============  ===========  =========================================
   up to 100        1
   100 to 300       2            its strongest cell, or a drive-1 cell gets
                                 an ``sg13g2_buf_2`` beside it
   300 to 600       4            as above, with ``sg13g2_buf_4``
   over 600         8            as above, with ``sg13g2_buf_8``
   ===============  ===========  =========================================

Several families exist at drive 1 alone. For them a buffer beside the cell
pays back its own delay from far shorter nets than for ``sg13g2_buf_1``, as
the second part of ``make repeater-table`` gives (a wire and four gate
inputs, with and without an ``sg13g2_buf_2`` beside the cell).

.. table:: Drive-1 cells with a buffer beside them

   ===================  ======================  ============================
   Cell                 Buffer pays from (um)   At 100 um, alone / buffered
   ===================  ======================  ============================
   ``sg13g2_buf_1``     250                     262 / 315 ps
   ``sg13g2_xor2_1``    100                     380 / 379 ps
   ``sg13g2_xnor2_1``   130                     341 / 360 ps
   ``sg13g2_o21ai_1``   70                      403 / 357 ps
   ``sg13g2_nand3_1``   90                      331 / 312 ps
   ``sg13g2_nand4_1``   70                      385 / 338 ps
   ``sg13g2_a22oi_1``   80                      375 / 347 ps
   ``sg13g2_a221oi_1``  60                      491 / 422 ps
   ``sg13g2_mux4_1``    200                     449 / 486 ps
   ===================  ======================  ============================

Registers are the exception. The drive-2 scan flip-flop is 9.1 um2 (14%)
larger than the drive-1, five times the step between two buffers, and about
2,100 registers drive nets over 100 um, most of them with time to spare. A
register therefore takes drive 2 only on a net over 200 um, and setup repair
sizes the critical ones below that.

The rule is applied after every step that adds or sizes buffers: port
buffering (``sg13g2_buf_4`` at every port), design repair after placement,
setup repair at placement, at the clock tree and on global routes, and the
timing ECO, which sizes only. The saturation-flag ECO (section 4.5) applies
it to its own cells alone. Clock tree cells, clock gates, delay cells and
ties are left as they are.

6.4 Product lanes
-----------------

A lane forms ``a * conj(b)`` of two 12-bit complex elements in two stages.
The real part is ``ar*br + ai*bi`` and the imaginary part ``ai*br - ar*bi``,
each exact in 25 bits. Stage 1 forms the partial products of both terms of
each part as rows of an array, 24 rows of 12 bits, and reduces them with a
tree of full adders to a sum and a carry vector of 25 bits. Stage 2 adds the
two vectors. Bit 11 of each factor weighs -2^11. In an added product a
partial product bit whose weight is negative enters the array inverted, as
``(1 - p) - 1``. In the subtracted product a bit enters inverted when its
weight is positive and true when its weight is negative. The -1 terms are
gathered into one constant row (0x1002000 for the real part, 0x1001FFF for
the imaginary part), and the carry out of bit 24 is dropped. Row ``2k`` holds
``ar * br[k]`` (``ai * br[k]`` for the imaginary part), row ``2k+1`` holds
``ai * bi[k]`` (``ar * bi[k]``), and row 24 the constant. Each level
compresses its rows in order, three at a time, and passes the one or two
left over to the next, so the tree has seven levels (25, 17, 12, 8, 6, 4,
3, 2 rows).

.. table:: Lane registers

   =========  ====  ====================================================
   Stage      Bits  Content
   =========  ====  ====================================================
   1          100   sum and carry vectors of the real and imaginary part
   1          17    valid (1), word (8), slot (5), clear, forward, last
   2          50    ``out_real``, ``out_imag``
   2          17    the same side-band, one cycle later
   =========  ====  ====================================================

Synthesis finds nine carry bits that are always zero (seven of the real
part and two of the imaginary part) and removes them, so a lane holds 175
registers. The lane's latency and ports are those of the earlier form, which
registered the eight products of 12-bit by 6-bit halves in stage 1 and added
four terms in stage 2. In that form each stage took about 28 cells and
6.4 ns of cell delay at slow after routing, and the lanes held the worst
paths of the block after the drive rule of section 6.3 had cleared the
bank loops (run r46, and the global route of r47). Mapped alone, the carry-save form takes 19 and
17 cells (3.2 and 3.1 ns unplaced) against 23 and 22 (4.2 and 4.4 ns), with
a quarter less area.

7 Size
======

The plan estimated 40,000 placed cells. The first synthesis and placement
(run r06 of the run records) gave the counts below, and the outline follows
from them. The logic is larger than planned mainly in the scaler, the matrix
stream and the prefix adders that the bank loop needs, and the tie count
follows from the macros' constant inputs and the registers without reset.

.. table:: Cells, planned and placed

   ===============================================  ========  ========
   Item                                             Planned   Placed
   ===============================================  ========  ========
   Flip-flops (all scan)                            10,600    11,357
   Other logic                                      22,000    36,814
   Clock gates                                      --        103
   Tie cells                                        4,500     6,121
   Buffers                                          3,000     7,303
   Total                                            40,000    61,698
   ===============================================  ========  ========

At RTL freeze the synthesized netlist after scan replacement holds 11,724
flip-flops, 37,827 other cells and 6,155 ties, with 1,183,162 um2 of cell
area. With the eight macros (0.72 mm2) at 53% and 1.6:1, this sets the core
at 2,397.60 x 1,500.66 um (52.90%) and the die at 2,417.76 x 1,523.34 um.
The placed count above is that of the earlier placement, before the clock
tree and hold repair.

The bank pipeline of section 6.1 adds about 200 registers to each bank
(``X`` and ``W3`` at 64 bits, one more 50-bit product stage, two more word
stages and the flags). That is about 600 in the block, or about 38,000 um2 of
scan flip-flops at 63.5 um2 each. The outline stays at its RTL-freeze size.
To make room, the 6,155 tie cells (7.26 um2 each, one for each constant
input) are shared up to the Liberty's fanout limit and placed near their loads, which
wins back about the same area. Utilization inside the fixed outline is
therefore reported rather than held at the starting 53%. This section keeps
the table of cells by kind at each stage of the flow for the RTL with this
pipeline.
