r42: Booth multipliers, scan port buffers and SRAM read-pin buffers
===================================================================

This run is ``make signoff`` at eight threads on the flow of r41 with four
changes, each aimed at a miss of r40 or r41:

==========================================  ==================================
Change                                      Miss it answers
==========================================  ==================================
Multipliers Booth encoded in synthesis      lanes' first stage, -0.347 ns (r41)
(``SYNTH_ARGS = -booth``)
A buffer at each ``scan_in`` port, placed   ``scan_in[5]`` met logic without
at its pin, at stitching                    a buffer (r41, first ECO)
Scan output nets named apart from their     netlist unreadable, parasitics
buffers at stitching                        missing (r40, r41)
ECO: a buffer beside each SRAM output over  two read pins at 66.6 fF before
58 fF on the sign-off parasitics            the ECO (this run)
==========================================  ==================================

Synthesis and placement were first taken to the clock tree without the
``scan_in`` buffers, then redone from global placement with them. The ECO was
first started without the read-pin buffers and stopped once its repair had
printed, then made again with them.

Booth multipliers
-----------------

Booth encoding added 491 cells (51,600 synthesized, against 51,109) and
5,120 um2. After the clock tree the lanes' worst endpoint read -0.05 ns on
placement parasitics, against -0.65 ns in r41, and the scaler's weight
select led at -0.44 ns. After global routing and its repair the flow read
-0.168 ns with no overflow, against -0.865 ns in r41.

The scaler's weight select
--------------------------

The sign-off command's timing on the routed database then read -1.243 ns on
29 endpoints, every one of them the scaler's ``select_store``. The path runs
from the weight table's capture register through the lag decode, whose
selects drive the store lookup across the matrix store with weak gates and
long nets (a ``nor2_1`` driving 71 fF, a ``buf_2`` driving 248 fF)::

    3.1412 v u_readout.weight_rdata[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    5.7005 v _117132_/Y (sg13g2_nand2_1)
    6.7767 ^ _117231_/Y (sg13g2_nor2_1)
    7.6826 ^ place23005/X (sg13g2_buf_2)
    10.4658 ^ u_readout.u_scaler.select_store[13]$_DFF_PN0_/D

The flow's own extraction of the routed database read -0.653 ns there, and
its global-route estimate -0.168 ns, so the flow's repair never saw the
path's full load. The ECO's sizing on the command's parasitics repaired all
29 endpoints::

    ECO before slow setup WNS -1.243 TNS -11.063 hold WNS 0.193 TNS 0.000
    [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
    ECO: 2 SRAM outputs over 58 fF given a buffer

Result
------

The ECO's own extraction of its layout read -0.203 ns at slow. The sign-off
command's whole run on it gave:

    SIGNOFF FAIL flinders_cov (not signed off): 27 passed; failed: parasitics,
    electrical, record; open: slack; not applicable: frozen, levels, faults

Setup at slow read -0.698 ns on 7 endpoints (TNS -1.307 ns), all of them the
scaler's ``select_store`` again. The ECO sized those paths on the
parasitics of the routed database and then routed every net again, and the
new routes of the decode's long nets undid the gain. The lanes are no
longer among the failing endpoints. Capacitance, slew and the parasitics
passed (their old pending rows failed only because nothing under them
fails), as did antennas and the checks that read the final netlist.

=================================  ==============  ==============
Figure at sign-off                 r41             r42
=================================  ==============  ==============
Setup, func, slow                  -0.347 ns       -0.698 ns
Failing endpoints, TNS             8, -1.102 ns    7, -1.307 ns
Worst path                         lane stage 1    scaler select
Hold, worst corner                 +0.026 ns       +0.052 ns
Setup, shift, slow                 +1.590 ns       +1.273 ns
SRAM read pins over 64 fF          0               0
Clock slew at typical              141.2 ps        119.2 ps
Port register clock spread         0.418 ns        0.296 ns
Placed cells                       72,659          72,135
Power, workload                    160.6 mW        159.7 mW
IR drop                            0.13%           0.10%
DRC, LVS, antennas                 pass            pass
=================================  ==============  ==============

Correlation
-----------

======================================  =========
Stage and extraction                    WNS (ns)
======================================  =========
Flow, global route, after repair        -0.168
Flow, routed, own extraction            -0.653
Sign-off command, routed                -1.243
Flow, after the ECO, own extraction     -0.203
Sign-off command, after the ECO         -0.698
======================================  =========

Cause and next step
-------------------

The lag decode of the weight word drives the store lookup's selects from
one place to the whole matrix store within one cycle, and its slack read
-0.168 ns at global route, -0.653 ns on the flow's own extraction and
-1.243 ns at sign-off, so the flow's repair never saw its full load.
Sizing on one set of parasitics does not hold once the ECO routes again.
The fix at the cause is a register on the decoded lag selects beside the
store (one more cycle in the scaler's pipeline, which the specification's
readout timing must take in), or the decode copied per store section. r41
stays the layout of record and of release 1.0. The flow of r42 is kept,
since its Booth multipliers answer the lanes' miss and its stitching and
ECO changes answer the electrical and naming faults of r40 and r41.

``record`` failed because the figures differ from r41's, which stay
recorded. Scan shift passed through all eight chains (12,422 flip-flops,
the ``scan_in`` buffers included), no control output was unknown after
reset, and no table macro input has an asynchronous reset in its fan-in.
