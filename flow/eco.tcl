# ==============================================================================
# eco.tcl  -  last timing repair on the routed database
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl

read_layout $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# The sign-off command's own parasitics of the routed database, so that the
# repair sees the slack that it judges. The ORFS extraction read the bank loop
# 0.6 ns better than the command did (run r18).
proc read_signoff_parasitics {folder} {
  read_spef -corner slow $folder/slow_1p08V_125C.spef
  read_spef -corner fast $folder/fast_1p32V_m40C.spef
}

# Estimate after the repair, one extraction for both corners
define_process_corner -ext_model_index 0 routed
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s %-4s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

read_signoff_parasitics $::env(ECO_PARASITICS)
report_slack before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/channels.tcl
read_guides $::env(ECO_GUIDES)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Each scan_out port gets a buffer of its own. The chains' last registers
# drove scan_out[0] and scan_out[7] straight from their outputs (sign-off of
# run r22, port_buffers).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match {sg13g2_buf*} [[[$driver getInst] getMaster] getName]]} continue
  set index [regsub -all {[^0-9]} [$port getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}
global_connect

# Slew and capacitance against the command's parasitics. On the flow's own
# estimate, 34 SRAM read-data pins stayed over their 64 fF limit and 15
# write-data pins over their slew limit (run e01). Buffers at the read-data
# pins themselves, 80 to 141 of them, left the ECO's routes congested (runs
# e02 to e04), so this repair is all that the ECO does for them.
repair_design -verbose

# Setup by sizing and pin swaps only: with buffering, repair stopped on the
# routed database, unable to build a net's tree from its global routes
# (RSZ-0074, run r11). Hold by delay cells, as in the flow.
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -verbose

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net is routed again on its guides. Kept wires stopped the
# router at wires that it had drawn off the grid at macro pins (DRT-1010,
# runs r11 and r18).
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "ECO: $added cells added, $touched nets routed again"

# The incremental global route stopped at congestion with 185 new cells on
# r22, where it had passed with 161 (GRT-0232, runs e01 and e05). As in the
# flow, the few overflows left go on to the detailed router.
global_route -end_incremental -allow_congestion

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

# One detailed route. A second pass for antenna diodes was refused on the
# congested guides (DRT-0352, run e03), and diodes placed on the global
# routes stalled the router (run e04), so antennas are only reported here and
# judged by the sign-off command.
detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_WORK)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)

extract_routed $::env(ECO_WORK)/eco_out.spef
report_slack after
