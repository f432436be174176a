# ==============================================================================
# place.tcl  -  setup repair after detailed placement
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

# The stage reads the platform's setRC.tcl again after loading the design,
# over the flow's own values, so these are read once more here
source $::env(LAYER_PARASITICS_FILE)

# The stage's own repair fixes only slew and load, and leaves small buffers on
# long nets. Setup is repaired here, on placement parasitics; hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# Local chains of repair buffers only add delay, so they are taken out again
source [file dirname [info script]]/chains.tcl
remove_local_chains

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
