# ==============================================================================
# report_timing.tcl  -  setup and hold of a placed layout
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl
read_layout $::env(TIMING_ODB)
# After the tree, the SDC propagates the clocks and counts port budgets from it
if {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Summary by corner, in ns
puts "==== summary"
report_design_area
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  puts [format "%-5s setup WNS %8.3f  TNS %10.3f  hold WNS %8.3f  TNS %10.3f" $name \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

puts "==== setup endpoints, slow corner"
report_checks -path_delay max -scenes slow -format end -group_path_count 40 -endpoint_path_count 1 -slack_max 0

puts "==== worst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 4 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3

puts "==== worst hold paths, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
