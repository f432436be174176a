# ==============================================================================
# place.tcl  -  setup repair after detailed placement
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

# The stage reads the platform's setRC.tcl again after loading the design,
# over the flow's own values, so these are read once more here
source $::env(LAYER_PARASITICS_FILE)

source [file dirname [info script]]/chains.tcl
source [file dirname [info script]]/drivers.tcl

# The stage's own repair fixes only slew and load. Wires longer than the
# repeater spacing get a repeater here, and setup is repaired on placement
# parasitics; hold waits for the clock tree.
estimate_parasitics -placement
repair_design -max_wire_length $::repeater_spacing \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper -setup -skip_last_gasp

# Chains of repair buffers only add delay, and weak cells on long nets are
# sized for their wire
remove_local_chains
size_long_net_drivers place

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
