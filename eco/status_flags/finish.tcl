# ==============================================================================
# finish.tcl  -  hold cells, fill and stream of the saturation-flag ECO
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl
source [file dirname [info script]]/common.tcl

read_layout $::env(ECO_WORK)/status_routed.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set block [ord::get_db_block]
set start_time [clock seconds]

set new_cells {}

source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/channels.tcl
read_guides $::env(ECO_WORK)/status.guide
global_route -start_incremental

# A delay cell in front of each input that report.tcl found under the hold
# margin, beside its pin
set delays {}
foreach pin [split [string trim [read [open $::env(ECO_WORK)/hold_short.txt]]] "\n"] {
  if {$pin eq ""} {
    continue
  }
  lassign [[sta::sta_to_db_pin [sta_pin $pin]] getAvgXY] found x y
  lappend delays [insert_before sg13g2_dlygate4sd3_1 [sta_pin $pin] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] status_eco_hold_delay]
}
puts "ECO: [llength $delays] delay cells for hold"

if {[llength $delays]} {
  legalize_new
  route_new $delays
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
puts [format "ECO: hold cells and fill took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
