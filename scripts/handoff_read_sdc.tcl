# ==============================================================================
# handoff_read_sdc.tcl  -  written SDC reads back in a fresh session
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

read_layout $::env(HANDOFF_ODB)

set sdc $::env(HANDOFF_SDC)
set problems [read_sdc_strictly $sdc]
foreach problem $problems {
  puts "FAIL [file tail $sdc]: $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "PASS [file tail $sdc]: reads back without warning or error"
