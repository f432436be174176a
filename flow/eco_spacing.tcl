# ==============================================================================
# eco_spacing.tcl  -  macro spacing on the repaired database
# ==============================================================================

# A session of its own, because the router keeps its copy of the supply
# wiring from one detailed_route to the next within a session and routes
# past the grid shapes that the spacing moves

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl

read_layout $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source [file dirname [info script]]/eco_route.tcl

# ------------------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/channels.tcl
read_guides $::env(ECO_GUIDES)

set before [snapshot]
global_route -start_incremental
source [file dirname [info script]]/macro_spacing.tcl
legalize_and_route $before

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)

extract_routed $::env(ECO_WORK)/spacing_out.spef
report_slack spaced
