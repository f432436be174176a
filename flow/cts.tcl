# ==============================================================================
# cts.tcl  -  port budgets on the built tree, then timing repair
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source [file dirname [info script]]/chains.tcl

# The port budgets count from the registers' mean clock arrival, which exists
# only now: read the SDC again before repair so that the repair sees them.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Setup first, so that local chains of repair buffers can be taken out before
# hold repair and legalization. Left in, legalization spread one such chain
# of 47 buffers across the bank and cost 7 ns.
repair_timing_helper -setup
remove_local_chains
estimate_parasitics -placement
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "%-4s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
