# ==============================================================================
# route.tcl  -  repair on global routes, then antenna repair
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source [file dirname [info script]]/chains.tcl
source [file dirname [info script]]/drivers.tcl

# The flow's own repair at this stage (SKIP_INCREMENTAL_REPAIR) left the
# chains of its setup repair in place: the worst path of run r46 ran through
# thirty sg13g2_buf_1 within 30 um, 4.25 ns of its 6.45 ns. The same repair
# is made here, followed by the chain removal and the drive rule of the
# earlier stages.
estimate_parasitics -global_routing
repair_design -max_wire_length $::repeater_spacing \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
remove_local_chains
size_long_net_drivers route
detailed_placement
global_route -end_incremental
check_placement -verbose

# The margin keeps repaired nets clear of the limit, since detailed routing
# takes other paths than the global guides.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
