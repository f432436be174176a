================================
flinders_cov implementation runs
================================

The block is implemented flat on IHP SG13G2 with the flow of ``flow/``. Each
run below took the RTL of its day from synthesis through placement, and each
has a record beside this file with the tool's lines, the cause found and the
change that followed. The placement picture of the latest run is
``place.png``, with flip-flops coloured by unit, and the routed layout
pictures are ``layout.png`` (r69, release 1.9, spare groups marked and those in use
in red) and
``r47_layout.png``.

1 Run table
===========

Timing is setup at the slow corner (1.08 V, 125 C) and hold at both corners,
in mode ``func`` with 5% derate and 220 ps of setup uncertainty, on
placement parasitics with ideal clocks. Hold is repaired only after the clock
tree, so its figures here are for information. The placement of r02 ran on
the floorplan of r01 and its figures do not count. From r08 on, the figures
are those after the stage reached, with the clock tree propagated once it is
built, and the area is the one at the start of that stage's repair. Overflow
is the placer's routing estimate, as the share of overflowing tiles, and
from r10 on the global router's count of overflowing edges. The figures of
r11 are those of the flow's final report on its own extraction, and its DRC
count is the detailed router's. r14 was stopped during global placement to
make way for r15. The figures of r18, r22, r28, r32 and r41 to r47 are those of the sign-off command's
whole run, and their DRC count is the command's deck. Those of r29 to r31
and of r39 and r40 are from the command's timing run on the routed database, which ``make
signoff`` makes for the ECO. Runs eNN are ECOs on a routed database, and runs cNN and pNN clock tree stages on the placement of the unchanged flow. r19 was judged after
design repair alone, and r21, r23 and r25 stopped before any timing was
reported. r26 and r27 share their placement; r27 is the tree of r26 with
the locked legalization. Runs p03 to p06 stopped at the stage named, and
their figures are the flow's own after that stage's repair, with the area
of its ``report_design_area`` before the repair on global routes. r48
stopped in the clock tree stage, and its figures are those of placement. Runs
r52 to r54 are the saturation-flag ECO (``make status``) on r51's rebuilt
layout. The figures of r52 and r54 are the sign-off command's whole run,
and r52's area is given to the digits that its log printed. Those of r53 are the ECO's
own extraction before its hold step, and its DRC count the detailed
router's. r56 is the spare stage (``make spares``) on r55's layouts, and
its figures and r57's are the sign-off command's whole run of the spares'
configuration. r58 to r60 are the input-held change (``make input-held``)
on r57's layouts: r58's figures are the command's logic, layout and timing
checks, r59 stopped in detailed routing, and r60's and r61's figures are
the command's whole run of the input-held configuration. r62 and r66 are
the command's whole run of release 1.7's configuration on r61's and r66's
input-held layout. The DRC count of r63 and r64 is the number of density
rules broken by the block alone, unfilled and filled, and r64's timing is
the command's timing run on the filled copy with the fill grounded. r65 is
the chip trial, whose DRC count is the top's detailed router's. r67 and r68
rebuilt r66's layouts for the hand-off views of release 1.8. r67's figures
are the command's timing group on its input-held layout, and r68 built the
views alone. r69 is the macro spacing of release 1.9 and its ``make
signoff``: its figures are the command's whole run of release 1.7's
configuration on the input-held layout, and its DRC count is that run's
deck together with the kit's decks along the macro edges (``make
macro-edges``).

====== =================== ======== ========= ============ =========== ====== ==============================
Run    Stage reached       WNS (ns) TNS (ns)  Hold (ns)    Overflow    DRC    Area (um2, with macros)
====== =================== ======== ========= ============ =========== ====== ==============================
r01    detailed placement  -3.131   -469.283  -0.606       not kept    none   not kept
r02    detailed placement  stale    stale     stale        stale       none   stale
r03    detailed placement  -0.762   -7.993    -0.590       1.09%       none   1,908,144 (55%)
r04    setup repair        -0.787   -3.729    -0.616       1.31%       none   not kept
r05    setup repair        -1.094   -10.976   -0.616       1.31%       none   not kept
r06    setup repair        +0.029   0.000     -0.591       1.22%       none   1,904,676 (54.6%)
r07    setup repair        -14.752  -29.216   -0.524       1.22%       none   1,905,397 (55%)
r08    clock tree          -7.534   -94.296   +0.023       1.22%       none   2,114,949 (61%)
r09    global route fails  -2.034   -62.061   +0.015       1.22%       none   2,114,949 (61%)
r10    global route fails  -0.808   -11.999   +0.049       12 edges    none   2,144,105 (61%)
r11    layout stream       -0.44    -12.20    -0.05        0 edges     0      2,200,710 (62%)
r12    clock tree          -1.130   -16.662   +0.045       not run     none   2,197,680 (62%)
r13    global route fails  -0.779   -41.596   +0.047       67 edges    none   2,239,201 (62%)
r15    global place fails  none     none      none         none        none   none
r16    global route        -0.818   -61.5     +0.050       1 edge      none   2,210,944 (61%)
r17    detailed placement  not kept not kept  none         not kept    none   not kept
r18    layout stream       -1.639   -148.2    -0.085       0 edges     0      2,208,024 (61%)
r19    detailed placement  -8.769   -1498.8   none         none        none   not kept
r20    global route        -0.144   -2.361    +0.043       60 edges    none   not kept
r21    global route        none     none      none         160 edges   none   not kept
r22    layout stream       -1.050   -75.26    -0.027       0 edges     0      2,258,580 (63%)
r23    global place fails  none     none      none         none        none   none
r24    global route        -0.595   -20.018   +0.025       160 edges   none   not kept
r25    global route fails  none     none      none         80 edges    none   not kept
r26    clock tree          -3.129   -122.452  +0.053       none        none   not kept
r27    global route        -0.810   -22.971   +0.078       80 edges    none   not kept
r28    layout stream       -3.068   -145.2    -0.081       0 edges     0      2,260,170 (63%)
r29    layout stream       -2.528   -60.73    -0.086       0 edges     none   not kept
r30    layout stream       -1.405   -64.13    -0.092       0 edges     none   not kept
r31    layout stream       -1.328   -60.25    -0.114       0 edges     none   not kept
r32    ECO layout stream   -0.828   -34.98    +0.039       0 edges     0      2,261,366 (63%)
c01    clock tree          -0.274   -2.436    +0.098       none        none   not kept
r33    clock tree fails    -0.051   -0.321    -0.659       none        none   2,010,325 (56%)
r34    clock tree fails    -0.180   -1.49     --           none        none   2,015,792 (56%)
r35    global route        -0.710   -6.947    +0.079       206 edges   none   not kept
r36    global route        -1.168   -9.742    +0.077       239 edges   none   not kept
r37    global route        -0.762   -9.780    +0.079       1,121 cells none   not kept
r38    global route        -1.291   -11.572   +0.072       350 cells   none   not kept
r39    routed, timed       -0.608   -1.864    +0.048       0 edges     0      not read
r40    ECO, stopped        -0.608   -1.864    +0.048       0 edges     0      not read
r41    make signoff        -0.347   -1.102    +0.026       0 edges     0      1,559,134 + 720,269 (63.4%)
r42    make signoff        -0.698   -1.307    +0.052       0 edges     0      1,548,932 + 720,269 (63.1%)
r43    make signoff        -0.646   -1.303    +0.053       0 edges     0      1,564,334 + 720,269 (63.5%)
r44    make signoff        +0.109   0         +0.048       0 edges     0      1,572,840 + 720,269 (63.7%)
r45    make signoff        +0.109   0         +0.048       0 edges     0      1,572,840 + 720,269 (63.7%)
p01    clock tree, B       -0.025   -0.035    +0.074       none        none   1,454,942 + 720,269, before repair
r46    make signoff        +0.166   0         +0.007       0 edges     0      1,474,336 + 720,269 (61.0%)
p02    global route        -0.079   -0.1      +0.080       0 edges     none   not read
p03    global place fails  none     none      none         none        none   none
p04    clock tree          -0.388   -2.476    +0.072       none        none   not read
p05    global route        -0.23    -0.66     +0.08        0 edges     none   2,189,488 (61%)
p06    global route        -0.09    -0.26     +0.08        0 edges     none   2,185,692 (61%)
r47    make signoff        +0.124   0         +0.060       0 edges     0      1,469,965 + 720,269 (60.9%)
r48    clock tree fails    +0.42    0         none         none        none   1,983,661 (55%), placed
r49    ECO, sign-off       +0.575   0         +0.0116      0 edges     0      1,444,914 + 720,269 (60.2%)
r50    ECO, sign-off       +0.575   0         +0.058       0 edges     0      1,444,946 + 720,269 (60.2%)
r51    make signoff        +0.575   0         +0.058       0 edges     0      1,444,946 + 720,269 (60.2%)
r52    flag ECO, sign-off  +0.398   0         +0.058       0 edges     0      1.4462 M + 720,269 (60.2%)
r53    flag ECO            +0.562   0         +0.002       none        0      not read
r54    flag ECO, sign-off  +0.478   0         +0.058       0 edges     0      1,446,184 + 720,269 (60.2%)
r55    make signoff        +0.478   0         +0.058       0 edges     0      1,446,184 + 720,269 (60.2%)
r56    spares, sign-off    +0.478   0         +0.058       0 edges     0      1,470,802 + 720,269 (60.9%)
r57    make signoff        +0.478   0         +0.058       0 edges     0      1,470,802 + 720,269 (60.9%)
r58    metal change        +0.478   0         +0.058       none        0      1,470,802 + 720,269 (60.9%)
r59    metal change fails  none     none      none         none        none   1,470,802 + 720,269 (60.9%)
r60    metal, sign-off     +0.478   0         +0.058       none        0      1,470,802 + 720,269 (60.9%)
r61    make signoff        +0.478   0         +0.058       0 edges     0      1,470,802 + 720,269 (60.9%)
r62    extra rules         +0.478   0         +0.058       0 edges     0      1,470,802 + 720,269 (60.9%)
r63    density             none     none      none         none        12     1,470,802 + 720,269 (60.9%)
r64    fill trial          +0.444   0         +0.060       none        11     1,470,802 + 720,269 (60.9%)
r65    chip trial          none     none      none         0 edges     0      not read
r66    make signoff        +0.478   0         +0.058       0 edges     0      1,470,802 + 720,269 (60.9%)
r67    views, timing       +0.478   0         +0.058       none        none   not read
r68    views               none     none      none         none        none   not read
r69    make signoff        +0.477   0         +0.058       0 edges     0      1,470,796 + 720,269 (60.9%)
====== =================== ======== ========= ============ =========== ====== ==============================

The runs decided the following.

====== ========================================================== ================================
Run    Decision                                                   Record
====== ========================================================== ================================
r01    ABC's target set to 5 ns, below the period                 ``r01_first_place.rst``
r02    each stage also follows the previous stage's database      ``r02_stale_floorplan.rst``
r03    setup repair after detailed placement                      ``r03_abc_target.rst``
r04    chains of repair buffers taken out after repair            ``r04_setup_repair.rst``
r05    only local chains taken out, repeaters kept                ``r05_chain_removal.rst``
r06    placement target met                                       ``r06_local_chains.rst``
r07    ``scan_en`` gets a buffer tree of its own after stitching  ``r07_scan_enable.rst``
r08    local chains also taken out after repair on the tree       ``r08_clock_tree.rst``
r09    bank 1 skew and the clocks' routing rule to be fixed       ``r09_global_route.rst``
r10    raw-buffer select registered per section, mapper at 4.5    ``r10_raw_select.rst``
r11    fill after routing, read-back from the capture register    ``r11_first_route.rst``
r12    the mapper's target does nothing: speed script             ``r12_mapper_script.rst``
r13    less derate on Metal5 and Metal3 at the channel mouths     ``r13_channel_mouths.rst``
r15    loop regions taken out after the placer diverged           ``r15_loop_regions.rst``
r16    lower derates clear the mouths; the loop still misses      ``r16_frozen_layout.rst``
r17    chains end on status counters: four-state check passes     ``r17_chain_ends.rst``
r18    sign-off reads the flow's parasitics as too light          ``r18_frozen_route.rst``
r19    loop placed by script: worse, dropped                      ``r19_loop_placement.rst``
r20    each bank mapped on its own: loop -1.09 to -0.14 ns        ``r20_banks_apart.rst``
r21    region derates add to the layer's: dropped                 ``r21_channel_derates.rst``
r22    router's own layer derates: no overflow, layout of record  ``r22_router_layers.rst``
r23    a port's net is removed with its terminals                 ``r23_scan_out_buffer.rst``
r24    capture registers moved after placement: overflow          ``r24_sign_off_parasitics.rst``
r25    more Metal3 does not clear it                              ``r25_channel_metal3.rst``
r26    delay cells legalized alone; channels still overflow       ``r26_capture_in_floorplan.rst``
r28    select copies and macro-input buffers: loop 2 ns worse     ``r28_select_copies.rst``
r29    saturation as the accumulator is read: lanes lead          ``r29_saturation_read.rst``
r30    lanes mapped apart: flow closes, sign-off misses 1.4 ns    ``r30_lanes_apart.rst``
r31    macro-input buffers not the cause; r28 to r31 dropped      ``r31_macro_inputs_shared.rst``
r32    clean make signoff with the ECO: layout of record          ``r32_make_signoff.rst``
r33    shared ties and port buffers kept; the loop box overfills  ``r33_bank_placement.rst``
r34    loop group left to the placer; pins' registers kept        ``r34_cts_legalization.rst``
r35    a tie of its own at each macro input                       ``r35_macro_ties.rst``
r38    bank registers left to the placer: routes, loop meets      ``r38_pin_rows.rst``
       the channel mouth at the clock tree
r40    tie nets renamed; scan output nets named as their          ``r40_make_signoff.rst``
       buffers still lose parasitics; ECO stops on the lanes
r41    repair margins clear the SRAM pin loads; ECO renames nets  ``r41_repair_margins.rst``
       and buffers far trunk sinks: layout of release 1.0
v1.0   release run on r41: SIGNOFF FAIL on slack alone,           ``r41_release.rst``
       hand-off views built and checked
r42    Booth multipliers meet the lanes; the scaler's weight      ``r42_booth_multipliers.rst``
       select misses after the ECO's routing
r43    lookup stage: the decode after the register misses; the    ``r43_scaler_lookup.rst``
       hole ends to be registered one-hot
r44    one-hot hole ends meet; the ECO's setup margin of 0.3 ns   ``r44_one_hot_selects.rst``
       and changed-net routing give SIGNOFF PASS after --record
r45    release run of release 1.1: one clean make signoff of      ``r45_release.rst``
       d52217f, SIGNOFF PASS, views built and checked
p01    clock buffers sized by load: 21 mW less on r44's           ``p01_clock_buffers.rst``
       placement, half the tree's area
r46    release run of release 1.2: power from 162.3 to 120.2 mW,  ``r46_power.rst``
       SIGNOFF PASS after --record, views built and checked
p02    repair without sg13g2_buf_1: 310 of 8,616 go               ``p02_weak_buffers.rst``
       setup within the runs' spread; not taken
p03    lanes in inclusive regions: the placer diverges            ``p03_lane_regions.rst``
p04    lanes held at their banks' mouths: compact, but setup      ``p04_lane_boxes.rst``
       0.3 ns worse at the tree; not taken
p05    drive by net length, chains cut after every repair,        ``p05_drive_rule.rst``
       300 um clock repeaters, shift-mode hold repair: kept;
       the lanes hold every worst path
p06    doubled timing weights in global placement: within the     ``p06_net_weights.rst``
       runs' spread; not taken
f05    DR-40: the scaler's pass 2 traced, 112 cycles stand,       ``f05_scaler_pass2.rst``
       the text corrected
r47    drive rule at sign-off: bank loops from +0.30 to +0.48     ``r47_drive_rule.rst``
       ns, removal in shift +0.267 ns, clock slew 86.5 ps; the
       lanes miss the margin (+0.124 ns); clock fanout over 8
       at 300 um
r48    carry-save lanes: +0.42 ns at placement, a quarter less    ``r48_carry_save_lanes.rst``
       lane area; SRAM taps out of reach of the shorter tree
r49    candidate of release 1.3: setup +0.575 ns, every check     ``r49_candidate.rst``
       but the hold goal (+0.0116 ns against 0.030) passes; the
       record renewed; release run not yet made
r50    second hold round in the ECO on r49's database: hold       ``r50_candidate.rst``
       +0.058 ns, SIGNOFF PASS; candidate of release 1.3, its
       record committed
r51    release run of release 1.3: one clean make signoff of      ``r51_release.rst``
       1460252, SIGNOFF PASS with record and the goals, views
       built and checked
r52    saturation-flag ECO: four nets never routed, since the     ``r54_status_eco.rst``
       cells came before incremental routing; the stage split
       into three sessions around extraction
r53    incremental routing from the start: no open net; a         ``r54_status_eco.rst``
       tap's buf_1 drives the new wire, bank 2's loop loses
       139 ps; not signed off
r54    a buffer at each tap: SIGNOFF PASS of the ECO's            ``r54_status_eco.rst``
       configuration, 54 cells added, 165 nets rerouted, ECO
       stage 21 minutes; candidate of release 1.4, its record
       committed
r55    release run of release 1.4: one clean make signoff of      ``r55_release.rst``
       8c2332e, both layouts SIGNOFF PASS with record and the
       goals (the ECO's sign-off repeated once after an
       out-of-memory kill), views built, abstract and pin order
       equal to release 1.3's
r56    spare groups on r55's layout after four failed attempts    ``r56_spares.rst``
       (supplies skipped, reach missed twice, area over the
       goal twice): 106 groups of one flip-flop, reach 191.4 um,
       SIGNOFF PASS of the spares' configuration, 1,696 cells
       added, 867 nets rerouted; metal-only trial passes frozen
       with base_layers; candidate of release 1.5
r57    release run of release 1.5: one clean make signoff of      ``r57_release.rst``
       4dab463, all three layouts SIGNOFF PASS with record and
       the goals, reach check and metal-only trial passed, views
       built, abstract and pin order equal to release 1.3's
r58    input-held change routed on the whole range: equiv of all  ``r60_input_held.rst``
       12,403 registers passes, but Via4 and Metal5 change (a
       changed net and two others) and the holding bit's crossing
       is unlisted
r59    guides above Metal4 left out: the detailed router finds    ``r60_input_held.rst``
       other nets' guides unconnected (DRT-0218)
r60    other nets' guides cleared, so only the change's 44 nets   ``r60_input_held.rst``
       are routed: SIGNOFF PASS of the input-held
       configuration, no cell added or moved, Via4 and above
       held; candidate of release 1.6
r61    release run of release 1.6: one clean make signoff of      ``r61_release.rst``
       1c4b753, all four layouts SIGNOFF PASS with record and
       the goals, the change's checks and the metal-only trial
       passed, views built, abstract and pin order equal to
       release 1.3's
r62    the kit's extra rules on release 1.6's layout: 862 rules,  ``r62_extra_rules.rst``
       no marker, 42 minutes of DRC; frozen keeps everything
       against the final database as DEF; candidate of release
       1.7
r63    density of release 1.6's stream: Metal1 to Metal5,         ``r63_density.rst``
       TopMetal1 and TopMetal2 under the kit's global minimum,
       Activ met
r64    the kit's fill on a copy: no rule but density broken, LVS  ``r63_density.rst``
       clean, setup +0.444 ns with the fill grounded; the chip
       may fill over the block
r65    chip trial of the abstract: 278 pins routed clean, the     ``r65_chip_trial.rst``
       antenna model read and judged, supply straps land
r66    release run of release 1.7: one clean make signoff of      ``r66_release.rst``
       542e487, all five configurations SIGNOFF PASS with
       record and the goals, views built with the antenna model,
       chip trial passed
r67    views against the sign-off's timing: release 1.7's miss    ``r67_views_corners.rst``
       by up to 233 ps, from nominal capacitance and from
       derates that write_timing_model leaves out; both mended,
       agreement 1.1 ps
r68    release run of release 1.8's views: clean clone, layouts   ``r68_release.rst``
       rebuilt, make handoff, handoff-check, handoff-compare
r69    abutted SRAMs broke NW.b, M1.b and M2.b unseen by the      ``r69_macro_spacing.rst``
       command; macros spaced 2 um apart in an ECO session of
       its own, 2,177 edge markers to 0; make signoff of the
       release 1.9 layouts, all five SIGNOFF PASS with record
e01    ECO by sizing on sign-off parasitics: -0.83 ns, hold met   ``e01_eco_sizing.rst``
c01    SRAMs on early taps: 339 to 19 SRAM-path delay cells       ``c01_clock_tree.rst``
e02    read-pin buffers, port buffers and design repair: dropped  ``e02_read_pin_buffers.rst``
e03    ECO routing only changed nets loses more: every net kept   ``e03_eco_changed_nets.rst``
f01    function checks on the RTL pass, three survivors read      ``f01_function.rst``
f02    function checks pass after the second review's fixes       ``f02_function.rst``
f03    function checks pass on the frozen RTL                     ``f03_function.rst``
f04    function checks pass with the scaler's lookup stage        ``f04_function.rst``
b01    bank pipeline cases and mutants, one not observable        ``b01_bank_cases.rst``
b02    revised bank passes; early drain tokens not observable     ``b02_bank_revised.rst``
b03    ring accesses hold the scaler; a lost hold fails one run   ``b03_weight_port.rst``
====== ========================================================== ================================

2 Cells
=======

``cells.rst`` lists the cells of one run by kind at every stage from
synthesis to the ECO (``make cell-table``, with ``NOT_BUILT`` naming the
stages of a run that stopped early). The committed table is that of run
r51, the release run of release 1.3, from synthesis to its ECO. The shared
ties number 2,180 after placement, against 6,147 one-load ties on the
frozen RTL. The placed design of r06 holds the
cells below.

======================= ========
Kind                    Cells
======================= ========
Scan flip-flops         11,357
Clock gates             103
Tie cells               6,121
Buffers                 7,303
Other logic             36,814
SRAM macros             8
======================= ========

The tie cells are one for each tied input, most of them the SRAMs' test and
mask inputs.

3 Outline
=========

The outline was set at RTL freeze from the synthesized netlist of the frozen
RTL (run r13, commit e803c74) after scan replacement, with the mapper's
buffers taken out, plus the eight macros, at a starting utilization of 53%
and an aspect ratio of 1.6 (``flow/outline.py``). The table below gives it.

============================== =====================
Item                           Value
============================== =====================
Standard-cell area             1,183,162 um2
Scan flip-flops                11,724
Other cells, ties included     43,982
Macro area                     720,269 um2
Utilization                    52.90%
Core                           2397.60 x 1500.66 um
Die                            2417.76 x 1523.34 um
============================== =====================

4 Not yet run or checked
========================

The whole sign-off runs are r18, r22, r28, r32 and r41 to r46, each by ``make
signoff`` or its stages. The kit's extra DRC rules are left out of the
configurations of releases 1.3 to 1.6 and run on release 1.6's layout by
release 1.7's (r62, r66, r69). The command takes the kit's SRAMs as black
boxes in DRC, and the kit's decks run along their edges by ``make
macro-edges`` instead (r69). The density check runs only in the scratch
configuration of the fill trial (r63, r64), and the stricter antenna deck
was not run on any layout. Repair after detailed routing is made only in the ECO, on
the sign-off command's parasitics. The slow and fast SRAM views are the
kit's, so no figure here rests on a typical-only model.
