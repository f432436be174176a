r58 to r60: input-held flag wired from spares
=============================================

Release 1.6 adds the sticky flag ``input_held`` in status bit 45
(specification sections 4.6 and 5.2) as a metal-only change on release
1.5's final database. The change file is ``eco/input_held/change.txt``, run
by ``eco/spares/metal.tcl`` as ``make input-held`` (flow variant
``input_held``). The runs below started from r57's databases, copied into a
new build folder, so releases 1.3 to 1.5 are r57's layouts and were not
rebuilt here. Three spare groups give the three new registers and their
gates: g03 the flag itself, g22 bit 45 of the status holding register, the
event and the ring capture, and g04 bit 45 of the ring's status copy.

r58: routed trial, upper masks changed
--------------------------------------

Two attempts stopped before routing. With ``-bottom_routing_layer`` on
``detailed_route`` the router refused the option
(``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use
set_routing_layers command instead.``). With both routers held to Metal2 to
Metal4, the detailed router stopped on the other nets' guides::

    [ERROR DRT-0155] Guide in net net15514 uses layer Metal5 (10) that is outside the allowed routing range [Metal2 (4), Metal4 (8)] with via access on [Metal1 (2)].

With the changed nets' guides on Metal2 to Metal4 and the detailed router
on the whole range, the change routed clean in 5.9 minutes. The sign-off
command (logic, layout and timing checks) then passed ``equiv`` for all
12,403 registers, with setup +0.478 ns and hold +0.058 ns as in release
1.5, and failed two checks::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_g22_flop0 (core_clk) to spare_g04_flop0 (ring_clk).
    fail layer/Metal5: 3 changes: held_event_n (Via4_YX new at 370.08 278.04), net21983 (Via4_YX new at 439.68 323.4), net22804 (Via4_YX new at 488.16 330.96)

The router had used Metal5 for one changed net and moved two other nets
onto it. The review of the plan (DR-61 to DR-68) worked the same layout and
added four more faults: two shift links across leaves, the ring-capture tap
``net21939`` at 368 ps of slew, ``_070661_`` at 327 ps, and the
``snap_valid`` port now meeting a register through four gates.

r59: guides cut at Metal4
-------------------------

Every guide above Metal4 (6,269 of them) was left out of the guide file so
that both routers could be held to Metal4. The detailed router then found
the other nets' guides broken::

    [ERROR DRT-0218] Guide is not connected to design for net _022914_

r60: candidate
--------------

Fixes of r60, each in the committed files:

- The changed nets' guides end at Metal4, and every other net loses its
  guides after incremental global routing, so the detailed router keeps
  their wires and routes the changed nets alone (``metal.tcl``).
- The crossing of ``u_control.status_hold`` names ``spare_g22_flop0`` too.
- The g22 flip-flop is stitched between ``status_hold[40]`` and
  ``status_hold[35]``, and the g04 flip-flop between ``status_copy[19]`` and
  ``status_copy[20]``, each pair on the spare's own leaf.
- The ring capture comes from ``net2``, the output of ``ring_capture``'s
  input buffer (``sg13g2_buf_4``), in place of ``net21939``.

The stage took 6 minutes, with 44 nets routed again and no router
violation, and ``signoff run signoff/flinders_cov_input_held.toml --record``
gave::

    PASS  equiv        6 of 6 items passed, 142 s
    PASS  crossings    11 of 11 items passed, 111 s
    PASS  frozen       14 of 14 items passed, 254 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS flinders_cov_input_held: 31 passed; not applicable: levels, faults, record

``nets_rerouted`` is 44, exactly the nets of the change file: 16 new nets;
21 whose pins moved (nine tie nets of the three groups, two scan enables,
three clock leaves, two resets and the tie-high net ``tie_shared_net_47``,
``_070661_`` and three scan inputs); and 7 tapped nets (``net109``, the two
half flags, ``_026185_``, ``status_eco_inv_2_net``,
``status_eco_split_net25159`` and ``net2``). No other net was routed
again.

The masks that change are listed by ``make held-masks``, which compares
the routed nets, special nets and components of release 1.5's and 1.6's
layouts::

    special nets: unchanged
    components: unchanged
    layer Metal1    changed by 44 nets
    layer Via1      changed by 44 nets
    layer Metal2    changed by 44 nets
    layer Via2      changed by 44 nets
    layer Metal3    changed by 44 nets
    layer Via3      changed by 16 nets
    layer Metal4    changed by 16 nets
    layer Via4      unchanged
    layer Metal5    unchanged
    layer TopVia1   unchanged
    layer TopMetal1 unchanged

So seven masks are made again (Metal1 to Metal4 and Via1 to Via3), and the
front-end layers, Via4 and the layers above keep release 1.5's.

The new paths' slacks below are those of the sign-off command's timing
(``sta.tsv`` of each corner), worst over their start points, in mode
``func`` for the D inputs and mode ``shift`` for the new shift links.

.. table:: New paths (slack, ns)

   =============================================  ========  =======  ========  =======
   Endpoint (worst start point)                   setup     setup    hold      hold
                                                  slow      fast     slow      fast
   =============================================  ========  =======  ========  =======
   ``input_held`` D (``snap_valid``)              1.212     2.749    0.847     0.305
   ``status_hold[45]`` D (``status_load``)        3.663     5.739    0.810     0.289
   ``status_copy[45]`` D (ring domain)            6.123     6.830    1.031     0.370
   ``ring[45]`` D (ring domain)                   21.211    23.421   0.672     0.228
   ``errors[3]`` to ``input_held`` SCD            38.843    39.427   0.707     0.236
   ``input_held`` to ``head_ready`` SCD           38.950    39.453   0.624     0.216
   ``status_hold[40]`` to ``status_hold[45]``     38.972    39.463   0.605     0.210
   ``status_hold[45]`` to ``status_hold[35]``     38.988    39.472   0.590     0.202
   ``status_copy[19]`` to ``status_copy[45]``     39.016    39.478   0.565     0.196
   ``status_copy[45]`` to ``status_copy[20]``     39.037    39.487   0.545     0.189
   =============================================  ========  =======  ========  =======

``snap_valid`` reaches ``valid_q`` with 1.859 ns and the flag with
1.212 ns, so the port's setup arc in the hand-off Liberty grows by about
0.65 ns (DR-63). The slews at slow on the new and tapped nets, read by
``make held-slews`` (``eco/input_held/slews.tcl``) with the sign-off parasitics, are given below
against release 1.5's layout.

.. table:: Slew at slow, worst load (ps)

   ==============================  =========  ===========  ===============================
   Net                             r57        r60          Driver
   ==============================  =========  ===========  ===============================
   ``net109`` (``snap_valid``)     36         119          ``input109``, ``sg13g2_buf_4``
   ``full[0]``, ``full[1]``        150, 144   249, 292     register, drive 1
   ``_026185_`` (``!clear``)       661        635          ``sg13g2_nand2_2``
   ``_070661_``                    126        373          ``sg13g2_a21oi_1``
   ``net2`` (``ring_capture``)     110        158          ``input2``, ``sg13g2_buf_4``
   ``status_eco_split_net25159``   115        234          ``sg13g2_buf_1``
   ``held_event_n`` (308 um)       new        253          ``spare_g22_inv1``
   ``input_held_n`` (288 um)       new        221          ``spare_g03_inv0``
   ``held_copy_next`` (234 um)     new        193          ``spare_g22_mux1``
   ==============================  =========  ===========  ===============================

``_070661_`` is the one net past the 300 ps bound of section 6.3; the
Liberty limit and the sign-off's ``electrical`` check pass, and the path
into ``ring[45]`` has 21 ns of slack. ``_026185_`` was over the bound
before the change and is not made worse.

Before and after, on the same extraction rules, are given below.

.. table:: Release 1.5 (r57) and the candidate (r60)

   ========================  ===============  ===============
   Figure                    r57              r60
   ========================  ===============  ===============
   Setup, slow               +0.478 ns        +0.478 ns
   Hold, fast                +0.058 ns        +0.058 ns
   Clock slew, typical       94.6 ps          94.6 ps
   Power                     115.1 mW         115.1 mW
   Cell area                 1,470,802 um2    1,470,802 um2
   Cells added               1,696            0
   Nets rerouted             867              44
   Registers                 12,400           12,403
   Chains 0 and 7            1,679 and 669    1,681 and 670
   Stage time                12 minutes       6 minutes
   ========================  ===============  ===============

In the same build, ``make handoff handoff-check handoff-compare`` passed 40
of 40 items, with the LEF and pin order equal to release 1.3's;
``scripts/scan_shift.sh`` on the change's netlist passed 10 of 10 (12,403
functional flip-flops on the chains, 3 spares in use and on them, 103 tied
off); ``make four-state-held`` read status bit 45 as 0 after both resets,
and its self-test failed as it should with the flag's reset taken off;
``make held-reach`` found 103 groups still complete and the largest
distance 259.1 um, 523 cells beyond 200 um (a report, not a check).

Not run or not shown here: the kit's extra DRC rules, the density check and
the stricter antenna deck; a check of the RTL against the rule in the cycle
where an event meets a clear (DR-68).
