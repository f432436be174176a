# ==============================================================================
# handoff_sdc.tcl  -  one mode's constraints as plain SDC
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

read_layout $::env(HANDOFF_ODB)
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

# Port budgets count from the built tree, at the register nearest the mean
# arrival of both corners
set ::clock_tree_built 1
set mode_sdc $::env(HANDOFF_SDC)
set problems [read_sdc_strictly $mode_sdc]
if {[llength $problems]} {
  utl::error FLW 944 "$mode_sdc: [join $problems {; }]"
}

set output $::env(HANDOFF_OUT)
write_sdc -no_timestamp $output.body

set channel [open $output.body]
set body [read $channel]
close $channel
file delete $output.body

set channel [open $output w]
puts $channel "# [regsub {\.tmp$} [file tail $output] {}]: written by scripts/handoff_sdc.tcl from [file tail $mode_sdc]"
puts $channel "# on [file tail $::env(HANDOFF_ODB)], every value resolved, clock tree built"
puts -nonewline $channel $body
close $channel
