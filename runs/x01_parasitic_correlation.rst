x01: flow parasitics against the sign-off extraction
====================================================

This record compares the flow's parasitic estimates with the sign-off
command's extraction, net by net, on one routed database, and derives the
layer resistance and capacitance that the flow now uses. The database is a
run of the unchanged flow of commit 0886e6b (r22's flow with the ECO of run
e01), taken to ``6_final.odb`` and through the command's timing run on the
routed database, which ``make signoff`` makes for the ECO. It holds 74,276
routed nets. The command judged its setup at -1.050 ns, as in r22 and r32.

1 Sources compared
==================

Each source below was read on the same netlist, with ``func.sdc`` and the
clock tree propagated, at the slow corner (1.08 V, 125 C). ``make rc-fit``
produces them all and ``scripts/rc_fit.py`` compares them.

============== ===============================================================
Source         Method
============== ===============================================================
placement      ``estimate_parasitics -placement`` on ``5_1_grt.odb``, the
               platform's ``set_wire_rc`` values
global         ``estimate_parasitics -global_routing``, platform's
               ``set_layer_rc`` values, on a global route made again with
               ``fastroute.tcl`` and ``channels.tcl``
RCX            OpenRCX with the platform's ``rcx_patterns.rules`` on
               ``6_final.odb``, as the flow's final report extracts
sign-off       the command's ``slow_1p08V_125C.spef``, read on the command's
               own flat copy of the database
============== ===============================================================

The estimate takes no routes from a guide file (GRT-0008), so the global
route was made again on the repaired netlist. It reads -0.567 ns of setup,
against -0.591 ns in the flow's own global-route stage. RCX reads -0.627 ns,
as the flow's final report did, and the sign-off SPEF on the command's flat
database reads -1.050 ns, as the command did. Read on the flow's database,
whose bank modules are kept, the same SPEF leaves the clock buffers whose
names hold a slash without parasitics (STA-1648) and reads -0.97 ns.

The command extracts with rules identical to the platform's and with the kit's
cut resistances (20 ohm a cut up to Via4), then scales capacitance by 1.12
at slow and 0.88 at fast. The flow's RCX gives exactly the command's
resistance on every net and 1/1.12 of its capacitance. The platform's
``setRC.tcl`` sets cuts at 2 ohm and no values for TopMetal1, which the
estimate then takes from the LEF.

2 Net capacitance
=================

The ratio of each source's net capacitance to sign-off's is listed below as
median and 10% to 90% range, over nets of 1 fF and more. Channel nets are
those whose routed box is centred between the two macros of a bank, and
long nets carry 200 um of wire or more.

==================== ======= ================ ================ ================
Nets                 Count   Placement        Global route     RCX
==================== ======= ================ ================ ================
Signal               54,850  0.86 (0.66-1.18) 1.05 (0.72-1.68) 0.89
Bank channels        5,670   0.82 (0.66-1.16) 0.94 (0.56-1.46) 0.89
Long, in channels    704     0.73 (0.63-0.89) 0.54 (0.36-0.89) 0.89
Long, everywhere     4,961   0.86 (0.68-1.21) 0.84 (0.47-1.16) 0.89
With macro pins      2,509   0.91 (0.67-1.32) 0.96 (0.48-1.49) 0.89
Clock                4,701   0.79 (0.62-1.05) 0.91 (0.62-1.24) 0.89
==================== ======= ================ ================ ================

The reading of earlier runs that the estimate after global routing sees the
channels' nets at about half their routed load holds for the long ones
(median 0.54), which carry the bank loops. Over all channel nets the median
is 0.94. Short nets read heavy at global route, because the router's length
of a short net exceeds its routed length, and the platform's Metal2 value is
high.

3 Length against capacitance per um
===================================

The sums over each group below separate wire length from capacitance per
um.

==================== ============== ================== ==================
Nets                 Routed over    Flow, global route Sign-off, routed
                     global length  (fF/um)            (fF/um)
==================== ============== ================== ==================
Signal               0.75           0.130              0.193
Long, in channels    0.88           0.112              0.225
==================== ============== ================== ==================

The routed wire is shorter than the global route, not longer, so no detour
explains the light reading. The difference lies in capacitance per um.
52% of the long channel nets' routed length is on Metal5 (18% for all
signal nets), and the platform estimates Metal5 at 0.086 fF/um against
0.20 fF/um fitted to sign-off. Note also that the estimate counts about
three quarters of the layer value times the router's reported length
(median 0.75, 10% to 90% 0.64 to 0.91).

4 Fitted values
===============

Capacitance and resistance were fitted by least squares over the 53,761
signal nets without macro pins. The fit on routed lengths has a term per
layer and one per cut, and gives the physical values. The values set in the
flow take capacitance from a second fit on the lengths that the global-route
estimate counts, so that the estimate meets sign-off on its own routes, and
resistance from the routed fit. Metal1 carries no routing and keeps the
platform's values. The values at slow are as follows.

========== ======== ======== ======== ======== ======== ======== =====
Layer      C flow   C routed C set    C scale  R flow   R set    Nets
           (fF/um)  (fF/um)  (fF/um)           (ohm/um) (ohm/um)
========== ======== ======== ======== ======== ======== ======== =====
Metal2     0.169    0.101    0.143    0.84     2.535    0.438    12958
Metal3     0.183    0.181    0.193    1.06     1.543    0.441    20695
Metal4     0.166    0.153    0.154    0.93     0.631    0.430    5707
Metal5     0.086    0.202    0.210    2.44     0.684    0.440    2465
TopMetal1  0.111    0.124    0.174    1.57     0.013    0.007    104
========== ======== ======== ======== ======== ======== ======== =====

The last column counts the nets with 20 um or more on the layer. Each cut fits at 20.1 ohm
(TopVia1 4.5 ohm), the kit's values, against the platform's 2 and 0.4 ohm.
The routed fit carries 0.32 fF a cut, which the set values spread over the
Metal2 length of short nets. The placement estimate's ``set_wire_rc`` values
are scaled by the least-squares ratio of sign-off to that estimate: signal
capacitance by 1.14 (0.198 fF/um) and resistance by 0.76, clock capacitance
by 1.24 and resistance by 0.72. At fast every capacitance is 0.88/1.12 of
the slow value, as the command scales it.

``flow/rc.tcl`` holds these values and is written by ``make rc-fit``. The
flow reads it in place of the platform's file (``LAYER_PARASITICS_FILE``),
and ``place.tcl`` reads it again, because the detailed placement stage reads
the platform's file over it. The check sessions read it too. ``make
rc-fit-selftest`` shows the fit failing without its inputs and on a case of
three nets.

5 Correlation after
===================

The placement and global-route estimates were made again with
``flow/rc.tcl`` (``RC_BASE`` set to it) on the same netlist and the same
global route. Their ratios
to sign-off are as follows.

==================== ================ ================
Nets                 Placement        Global route
==================== ================ ================
Signal               0.98 (0.76-1.35) 1.01 (0.74-1.59)
Bank channels        0.94 (0.76-1.33) 0.92 (0.73-1.39)
Long, in channels    0.83 (0.72-1.02) 0.83 (0.74-1.02)
Long, everywhere     0.99 (0.78-1.39) 0.94 (0.77-1.29)
With macro pins      1.04 (0.77-1.51) 0.97 (0.74-1.44)
Clock                0.94 (0.76-1.22) 0.92 (0.78-1.21)
==================== ================ ================

The long channel nets still read 17% light, because one value per layer
cannot follow their denser coupling, but their range has narrowed from 0.36
to 0.89 to 0.74 to 1.02. Net resistance, summed over each net's resistors,
moved from 0.70 of sign-off (median, 0.44 to 1.14) to 1.45 (1.02 to 1.96)
at global route, and from 0.37 to 0.73 at placement. The flow's final
extraction is not changed by these values, since OpenRCX reads its rules
file, and stays 0.89 of sign-off.

6 Slack
=======

Setup slack was compared on the 200 worst sign-off endpoints at slow. The
shift is each source's slack less sign-off's at the same endpoint.

============================= ======== ========== ================
Source                        WNS (ns) Failing    Shift (ns),
                                       of 200     median (10-90%)
============================= ======== ========== ================
Placement estimate            -0.320   35         +0.58 (0.36-0.95)
Global route                  -0.567   12         +0.75 (0.21-1.05)
Placement, set values         -0.655   128        +0.29 (-0.02-0.63)
Global route, set values      -0.702   139        +0.29 (-0.01-0.45)
RCX                           -0.627   102        +0.36 (0.32-0.46)
Sign-off                      -1.050   173        0
============================= ======== ========== ================

The rows with the set values are the estimates of section 5, on the
netlist that was repaired with the platform's values. At global route the
set values bring the shift on these endpoints from 0.75 to 0.29 ns, and 139
of them fail where 12 did, so repair there will see them. Between RCX and
sign-off only capacitance differs, so the 0.36 ns left to the flow's final
extraction is the command's 12% alone.

7 Open points
=============

The fit rests on one placement and one route. The flow has not been run with
the new values, so their effect on repair, area and routing is unknown. Runs
r23 to r27 carried sign-off's scaling into the flow and none of them routed,
so the next run must watch global-route overflow at the channels' mouths.

Global routing is not repeatable to the last track here: the second route,
made for section 5, was 0.3% shorter than the first. Fitted again on that
route with the set values as the base, the capacitances moved by 2% or less
on every layer, and the placement estimate's signal resistance fell from 0.76
to 0.70 of the platform's value.

The least-squares fits weigh long nets most. The routed fit reads short nets
high (median model over sign-off 1.19), and TopMetal1 rests on 104 nets, 87
of them with 20 um of global route, so its value is the least sure. The fit
requires 50 such nets a layer.

At global route the set values read net resistance 45% above sign-off's.
Sign-off's resistance is mostly cuts (572,064 cuts at 20 ohm against
4.9 m of wire at 0.44 ohm/um), and the router reports fewer vias (481,657),
so the estimate must count its cuts otherwise. That count, and why the
estimate takes only about three quarters of the router's length, were not
traced. Hold and the fast corner were not compared.
