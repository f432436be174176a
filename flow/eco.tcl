# ==============================================================================
# eco.tcl  -  timing repair on the routed database
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl

read_layout $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# Parasitics of the routed wires, one extraction for both corners, since the
# kit's rules hold a single model
set spef $::env(ECO_WORK)/eco_in.spef
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair by sizing and pin swaps only, under incremental global routing, so
# that only the nets it touches lose their wires. With buffering allowed,
# repair stopped on the routed database, unable to build a net's tree from
# its global routes (RSZ-0074, run r11).
remove_fillers
source $::env(FASTROUTE_TCL)
read_guides $::env(ECO_GUIDES)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  dict set where [$inst getName] "$x $y"
}

global_route -start_incremental
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [dict get $where $name] eq "$x $y"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)

# Slack after the repair, on fresh parasitics
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(ECO_WORK)/eco_out.spef
read_spef -corner slow $::env(ECO_WORK)/eco_out.spef
read_spef -corner fast $::env(ECO_WORK)/eco_out.spef
report_worst_slack -max
report_worst_slack -min
report_tns
