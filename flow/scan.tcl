# ==============================================================================
# scan.tcl  -  scan flip-flop replacement
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

# Replace before the power grid: on this kit scan_replace crashes once the
# grid is built.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# Every register must now be a scan flip-flop
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_\d$} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 920 "[llength $plain] flip-flops without scan, e.g. [lrange $plain 0 4]"
}

report_design_area
