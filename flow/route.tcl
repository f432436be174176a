# ==============================================================================
# route.tcl  -  antenna repair after global routing
# ==============================================================================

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
