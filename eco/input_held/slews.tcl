# ==============================================================================
# slews.tcl  -  slew on the input-held change's nets, one corner
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl
source $::env(PROJECT_DIR)/eco/status_flags/common.tcl

# One corner a session, so that each corner's delays stay its own
set corner $::env(SLEWS_CORNER)
read_layout $::env(SLEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEWS_SDC)
read_spef -corner $corner $::env(SLEWS_SPEF)

# Worst slew at the loads of every new or tapped net
foreach name $::env(SLEWS_NETS) {
  set net [find_net $name]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  puts [format "SLEW %-5s %-32s %6.0f ps" $corner $name [expr {$worst * 1000.0}]]
}
