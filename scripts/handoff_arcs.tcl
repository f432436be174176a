# ==============================================================================
# handoff_arcs.tcl  -  sign-off timing of the arcs held to a model
# ==============================================================================

source [file dirname [info script]]/handoff_model_sdc.tcl

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_SIGNOFF_ODB)

# The sign-off's copy of the layout is flat, and its parasitics name the
# divider that they use, since a slash can be part of a name there
set parasitics $::env(HANDOFF_SIGNOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model's own boundary: the mode's SDC without the driving cell, and
# ideal input edges. The timer then runs as in sign-off.
set ::clock_tree_built 1
read_model_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set clock [get_clocks $::env(HANDOFF_ARC_CLOCK)]
set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
set output [open $::env(HANDOFF_OUT) w]

# Clock to output: the arrival at the port from an ideal edge at the clock port
set port $::env(HANDOFF_ARC_OUTPUT)
foreach edge {rise fall} {
  set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
  if {[llength $ends] != 1} {
    utl::error FLW 945 "$port: [llength $ends] $delay paths with a $edge at the port"
  }
  set points [get_property [lindex $ends 0] points]
  set arrival [get_property [lindex $points end] arrival]
  puts $output [format "ARC %s %s %s cell_%s %.4f" $port $clock_port $delay $edge $arrival]
}

# Input constraint: setup at slow or hold at fast of the port against an
# ideal clock edge, from a launch at that edge with no uncertainty
set port $::env(HANDOFF_ARC_INPUT)
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set period [get_property $clock period]
set_input_delay 0 -clock $clock [get_ports $port]
set_clock_uncertainty 0 [all_clocks]
foreach edge {rise fall} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
  if {[llength $ends] != 1} {
    utl::error FLW 946 "$port: [llength $ends] $delay paths from a $edge at the port"
  }
  set slack [get_property [lindex $ends 0] slack]
  set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
  puts $output [format "ARC %s %s %s %s_constraint %.4f" $port $clock_port $check $edge $value]
}
close $output
