r41: design repair with margins, and the ECO's naming and clock faults
======================================================================

This run is ``make signoff`` at seven threads from an empty build folder on
commit 82eaba9, which is r40's flow with ``CAP_MARGIN`` and ``SLEW_MARGIN``
of 20% for the flow's design repair. The fitted layer RC reads long channel
nets at 0.83 of the sign-off extraction at global route, and sign-off scales
capacitance by a further 1.12 at slow (run x01), so a net that the flow saw
just inside its limit missed sign-off's. The margins let design repair put
116 of the 288 SRAM read-data nets behind a buffer after placement, against
92 in r40.

First pass
----------

The first ECO was that of r40. The sign-off command's whole run on its
layout gave::

    SIGNOFF FAIL flinders_cov (not signed off): 18 passed; failed: gatesim,
    equiv, rtl, structure, crossings, antenna, power, ir, clocks, electrical,
    record; open: parasitics, slack

Capacitance and slew passed at every corner, with no SRAM read pin over its
64 fF. The electrical check failed only on its pending row, which has to go
when nothing under it fails. Setup at slow read -0.297 ns, on the lanes'
first multiplier stage (8 endpoints, TNS -0.936 ns), and hold +0.034 ns.

Seven checks could not read the final netlist. The command writes it from
the database, and there every scan output's buffer and the net that it
drives share one name, so the netlist declares a wire and a cell of that
name::

    final.v:334213: ERROR: Failed to detect width for identifier
    \scan_out_buffer_0!

The same names left four of those nets without parasitics. The antenna check
found two nets over the rule after the ECO's second detailed route (ratios
334.5 on Metal4 and 295.3 on Metal5, against 200), and the clock check one
register pin over the 150 ps clock slew limit at typical (162.1 ps). That
register, ``u_readout.section_words[190]``, hangs straight on a trunk net of
the tree, 720 um from its driver. 62 registers hang on trunk nets, three of
them more than 400 um from the driver.

ECO changes
-----------

The ECO now renames every net that has an instance's name, gives each
register more than 400 um out on a trunk net a clock buffer of its own
beside it, and repeats antenna repair and detailed routing up to three
times while diodes are still added. It printed::

    ECO: 8 nets renamed apart from instances
    ECO: 3 registers on trunk nets given a clock buffer

Result
------

The ECO's own extraction then read::

    ECO after slow setup WNS -0.176 TNS -0.176 hold WNS 0.028 TNS 0.000

Antenna repair took two rounds (15 diodes, then 1) and left no violation.
The sign-off command's whole run on the new ECO layout gave::

    SIGNOFF FAIL flinders_cov (not signed off): 27 passed; failed: parasitics,
    electrical, record; open: slack; not applicable: frozen, levels, faults

Parasitics and electrical failed only on their pending rows, since nothing
under them fails any more, and those rows were removed. ``record`` failed
because the figures moved from r32's. Scan shift passed through all eight
chains (12,422 flip-flops), no control output was unknown after reset, and no
table macro input has an asynchronous reset in its fan-in.

===============================  ==============  ==============  ==============
Figure at sign-off               r32             r41, first ECO  r41
===============================  ==============  ==============  ==============
Setup, func, slow                -0.828 ns       -0.297 ns       -0.347 ns
Failing endpoints, TNS           143, -34.98 ns  8, -0.936 ns    8, -1.102 ns
Hold, worst corner               +0.039 ns       +0.034 ns       +0.026 ns
Setup, shift, slow               +1.466 ns       not kept        +1.590 ns
SRAM read pins over 64 fF        34              0               0
SRAM inputs over their slew      15              0               0
Clock slew at typical            passed          162.1 ps        141.2 ps
Antenna                          pass            2 nets          pass
Checks reading the netlist       pass            7 stopped       pass
Placed cells                     74,693          72,649          72,659
Power, workload                  153.6 mW        not measured    160.6 mW
IR drop                          0.13%           not measured    0.13%
DRC, LVS                         pass            pass            pass
===============================  ==============  ==============  ==============

Every failing endpoint lies in the lanes' first multiplier stage, from a
snapshot element register through a 12 x 7 partial product of about 25 gate
levels, with no long wire on it. The bank loop meets. Sizing alone cannot
shorten the multiplier's array structure, so the miss stays open in
``signoff/pending``.

Correlation
-----------

The table gives the worst setup slack at slow as the flow and the sign-off
command read it.

======================================  =========
Stage and extraction                    WNS (ns)
======================================  =========
Flow, global route, after repair        -0.865
Flow, routed, own extraction            -0.159
Sign-off command, routed                -0.338
Flow, after the ECO, own extraction     -0.176
Sign-off command, after the ECO         -0.347
======================================  =========
