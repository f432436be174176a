# ==============================================================================
# shift_hold.tcl  -  hold repair of shift mode on the built tree
# ==============================================================================

# The flow repairs in mode func, where rst_n and ring_rst_n only reach their
# reset synchronizers and have no removal check. In mode shift test_mode
# bypasses the synchronizers, and both resets are timed from the tester's
# budget against the registers' mean clock arrival. The synchronizers' first
# stages were clocked 0.11 ns after that mean, so removal at fast was met by
# 0.007 ns (run r46). Hold and removal are therefore repaired once more with
# the shift constraints, on the database of the tree stage.
source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl

read_layout $::env(SHIFT_HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "Shift mode before, %-4s hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "Shift mode after,  %-4s hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

write_db $::env(SHIFT_HOLD_ODB)
