# ==============================================================================
# place.tcl  -  setup repair after detailed placement
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

# The stage's own repair fixes only slew and load, and leaves small buffers on
# long nets. Setup is repaired here, on placement parasitics; hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# Repair can string dozens of single buffers on one side path and then give
# up on it. Such chains only add delay, so they are taken out again.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName] [[$driver getInst] getName]
  }
}
set chained [lsort -unique $chained]
puts "Buffers in chains: [llength $chained]"
# remove_buffers with no names would strip every buffer, the clock's too
if {[llength $chained]} {
  remove_buffers {*}$chained
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
