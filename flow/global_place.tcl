# ==============================================================================
# global_place.tcl  -  bank registers, scan chains and shared ties
# ==============================================================================

# Chains are stitched on the bank registers' new places, and ties are shared
# once the scan outputs have left their tie.
set flow_dir [file dirname [info script]]
if {$::env(LANE_REGION) ne ""} {
  source $flow_dir/lanes.tcl
}
source $flow_dir/bank.tcl
source $flow_dir/stitch.tcl
source $flow_dir/ties.tcl
