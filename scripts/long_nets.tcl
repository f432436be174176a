# ==============================================================================
# long_nets.tcl  -  worst setup paths at slow, as JSON
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source [file dirname [info script]]/read_layout.tcl

read_layout $::env(LONG_ODB)
set ::clock_tree_built $::env(LONG_PROPAGATED)
read_sdc constraints/func.sdc
if {$::env(LONG_SPEF) ne ""} {
  read_spef -corner slow $::env(LONG_SPEF)
} else {
  estimate_parasitics -placement
}

report_checks -path_delay max -corner slow -group_path_count $::env(LONG_ENDPOINTS) -endpoint_path_count 1 \
  -format json > $::env(LONG_WORK)/paths.json
