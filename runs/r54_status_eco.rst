r52 to r54: saturation-flag ECO on release 1.3's layout
=======================================================

The saturation flags of release 1.4 (specification section 4.5) are made by
a scripted ECO on release 1.3's final database, the layout of ``make eco``.
Each run below rebuilt that layout at seven threads from the checkout, as
r51 made it, ran the ECO stage on it (``make status``) and signed it off
with ``signoff/flinders_cov_status.toml``. The rebuilt layout is r51's: the
ECO's own extraction of it read the figures that r50's ECO ended with, line
for line, and the taps found on its netlist equal the committed
``eco/status_flags/taps.tcl``::

    taps: as committed
    ECO start slow setup WNS 0.749 TNS 0.000 hold WNS 0.199 TNS 0.000
    ECO start fast setup WNS 2.489 TNS 0.000 hold WNS 0.057 TNS 0.000
    ECO start loop u_accumulation.u_bank0             setup 1.068
    ECO start loop u_accumulation.u_bank1             setup 0.913
    ECO start loop u_accumulation.gen_lane2.u_bank2   setup 0.852

r52: four nets left open
------------------------

The first layout failed ``frozen``, ``routing``, ``parasitics``, ``lvs``
and ``record``::

    fail opens: 4 of 67195 signal nets open: status_eco_scaler_limited_net
      (status_eco_scaler_limited/X on Metal1 at 581.827 836.180 um does not
      reach status_eco_scaler_event/A), status_eco_inv_9_net, ...
    fail listed: 1 frozen.except names that match no change: FILLER*

The four nets had no wires at all. The stage made its cells and nets before
``global_route -start_incremental``, so the global router saw only the nets
of cells that legalization then moved, and the detailed router, which
routes only nets with guides, left the others alone without a violation.
The fill, removed and placed again, came back with the names and places of
release 1.3, so the frozen check counted no fill change and the ``FILLER*``
entry matched nothing. ``record`` had no row of the configuration yet.

Two more failures were the run's own. Extracting the database in the
ECO's session before routing reorders every net's wires into a form that
the detailed router rejects (``DRT-1010 Unsupported non-orthogonal wire``
on 55 untouched nets), so the stage was split into three sessions:
cells, placement and routing (``eco.tcl``); extraction and the hold of the
new inputs in both modes (``report.tcl``); delay cells where needed and
fill (``finish.tcl``). And release 1.3's configuration failed ``size``,
``equiv`` and ``gatesim`` with no ``1_synth.v``, which ``make eco`` does not
write and ``make signoff`` does. With it written, the three passed.

Setup read +0.398 ns at slow, on the new bank 2 event register's input,
with the four open nets timed without wire.

r53: incremental routing from the start
---------------------------------------

The stage starts incremental routing before the first new cell, and
``route_new`` stops when a net that it routed has no wire. No net was
left open. On the ECO's own extraction the worst path is the new one into
bank 2's event register, and bank 2's loop lost 139 ps::

    ECO routed slow setup WNS 0.562 TNS 0.000 hold WNS 0.116 TNS 0.000
    ECO routed loop u_accumulation.gen_lane2.u_bank2   setup 0.713
    ECO routed pin u_accumulation.gen_lane2.u_bank2/saturated$_DFF_PN0_/D  max 0.562

The path shows the cause. The tap for the real part's lower limit is the
output of an ``sg13g2_buf_1`` in the loop's buffer tree, which now drives
four loads and the new wire to the OR gate beside the sum registers::

    u_accumulation.gen_lane2.u_bank2/place15021/X (sg13g2_buf_1)
        fanout 4   cap 0.082 pF   slew 0.526   delay 0.509
    status_eco_bank2_limited/B (sg13g2_or4_1)

Sign-off read r52's version of this path 0.24 ns below the ECO's own
extraction, which would put r53 near 0.32 ns, under the goal of 0.364 ns.
r53 was therefore not signed off.

r54: a buffer at each tap
-------------------------

Each limit or overflow net is now read by a buffer of its own (an inverter
where the net carries the complement), placed at the centre of the net's
pins, so the loop net gains one pin and no wire. The OR gate, the event
gate and the event register sit at the centre of their four buffers. The
stage's lines::

    ECO: status_eco_copy43 moved behind status_eco_split25159 to make room on _064805_
    ECO: 10 repeaters on long wires
    ECO: 5 new cells sized for their wires
    ECO: 54 cells placed, 104 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    ECO: cells and routing took 17.9 minutes
    ECO routed: 0 inputs under the hold margin of 0.05 ns
    ECO routed_shift: 0 inputs under the hold margin of 0.05 ns
    ECO: 0 delay cells for hold
    ECO stage: 21 minutes

    ECO final slow setup WNS 0.667 TNS 0.000 hold WNS 0.199 TNS 0.000
    ECO final fast setup WNS 2.489 TNS 0.000 hold WNS 0.057 TNS 0.000
    ECO final loop u_accumulation.u_bank0             setup 1.037
    ECO final loop u_accumulation.u_bank1             setup 0.913
    ECO final loop u_accumulation.gen_lane2.u_bank2   setup 0.758

The ECO stage took 21 minutes from the routed database to the filled one,
against about 80 minutes for the flow from synthesis to release 1.3's
layout. Nine of the ten new registers are stitched ahead of a register on
their own clock leaf. Bank 0's is not, and its shift link into
``sum_real[29]`` holds +0.189 ns at fast in mode ``shift`` on the ECO's
extraction.

``signoff run signoff/flinders_cov_status.toml --record`` gave
``SIGNOFF PASS`` with 31 checks passed, ``frozen`` and ``equiv`` among
them, and wrote the record of the configuration::

    PASS  frozen       7 of 7 items passed, 319 s
          note: clock_tree: frozen.except allows 10 changes
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS flinders_cov_status: 31 passed; not applicable: levels, faults, record

The frozen check found no port, pin, pin order, outline or placement
change and, beside the ten new registers, no clock tree change, with 54
cells added, none removed, resized or moved, and 165 nets rerouted. The
project's scan-shift check passed on the ECO's netlist with 12,400 flip-flops
on the eight chains (chain 0 1,679, chain 1 1,671, chain 3 1,677, chain 7
669, the others as in r51), and so did the four-state and table-reset
checks on the ECO's netlist and patched RTL. Release 1.3's configuration
passed every check on the rebuilt layout with its committed record.

Figures
-------

The figures below are the sign-off command's, on r51 for release 1.3 and
on r54 for the ECO's layout.

.. table:: r51 against r54

   ==================================  ==================  ==================
   Figure                              r51, release 1.3    r54, ECO
   ==================================  ==================  ==================
   Setup, func, slow                   +0.575 ns           +0.478 ns
   Hold, fast (func and shift)         +0.058 ns           +0.058 ns
   Setup, shift, slow                  +2.401 ns           +2.400 ns
   Clock slew at typical               94.6 ps             94.6 ps
   Power, workload, typical            115.0 mW            115.1 mW
   Cell area                           1,444,946 um2       1,446,184 um2
   Placed cells                        67,465              67,535
   Scan flip-flops                     12,390              12,400
   Wire length                         4,431,980 um        4,447,716 um
   Static IR drop                      0.08%               0.08%
   Cells added, removed, moved         --                  54, 0, 0
   Nets rerouted                       --                  165
   ==================================  ==================  ==================

The worst setup path at slow is now the new one, from bank 2's loop select
register to its event register, at +0.478 ns. Release 1.3's worst, in the
scaler's multiplier, is unchanged at +0.575 ns. The placed cells grew by
70 for 54 cells added, the difference being fill cells of new sizes in the
gaps that the new cells split.

Not checked
-----------

The loops' slack before and after the ECO is read on the ECO's own
extraction, not the sign-off command's, which reported only the worst path
of each mode and corner. The kit's extra DRC rules, the density check and
the stricter antenna deck were not run, as for release 1.3.
