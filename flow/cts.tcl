# ==============================================================================
# cts.tcl  -  port budgets on the built tree, then timing repair
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

# The port budgets count from the registers' mean clock arrival, which exists
# only now: read the SDC again before repair so that the repair sees them.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
