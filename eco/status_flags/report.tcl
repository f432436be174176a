# ==============================================================================
# report.tcl  -  slack of the saturation-flag ECO on its own extraction
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl
source [file dirname [info script]]/common.tcl

read_layout $::env(REPORT_ODB)
set ::clock_tree_built 1
# Mode func unless another SDC is given: the scan links are timed in shift
read_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $::env(FUNC_SDC_FILE)}]
set label $::env(REPORT_LABEL)

proc read_list {file} {
  if {$file eq ""} {
    return {}
  }
  set channel [open $file]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# The kit's extraction rules, on start and result alike, so that the two
# compare. A second mode reads the first one's parasitics.
if {[info exists ::env(REPORT_SPEF)]} {
  set spef $::env(REPORT_SPEF)
} else {
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef $::env(ECO_WORK)/$label.spef
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "ECO %s %-4s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $label $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Each bank's accumulate loop, into its 64 sum registers, at slow
foreach path {u_accumulation.u_bank0 u_accumulation.u_bank1 u_accumulation.gen_lane2.u_bank2} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach part {sum_real sum_imag} {
      if {[string first [odb_name "$path/$part\["] [$inst getName]] == 0} {
        lappend ends [sta_pin "[$inst getName]/D"]
      }
    }
  }
  if {[llength $ends] != 64} {
    stop "$path: [llength $ends] loop registers found, not 64"
  }
  set worst [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1 -corner slow] 0]
  puts [format "ECO %s loop %-34s setup %.3f" $label $path [sta::time_sta_ui [$worst slack]]]
}

# The ECO's own inputs: setup at slow and hold at fast. Those under the hold
# margin are listed for finish.tcl, which puts a delay cell in front of each.
set hold_margin 0.05
set short {}
foreach pin [read_list [expr {[info exists ::env(REPORT_PINS)] ? $::env(REPORT_PINS) : ""}]] {
  set figures {}
  foreach {delay corner} {max slow min fast} {
    set worst [lindex [find_timing_paths -to [sta_pin $pin] -path_delay $delay -group_path_count 1 -corner $corner] 0]
    if {$worst eq ""} {
      lappend figures "$delay unconstrained"
      continue
    }
    set slack [sta::time_sta_ui [$worst slack]]
    lappend figures [format "%s %.3f" $delay $slack]
    if {$delay eq "min" && $slack < $hold_margin} {
      lappend short $pin
    }
  }
  puts [format "ECO %s pin %-60s %s" $label $pin [join $figures ", "]]
}
if {[info exists ::env(REPORT_SHORT)]} {
  set channel [open $::env(REPORT_SHORT) w]
  foreach pin $short {
    puts $channel $pin
  }
  close $channel
}
puts "ECO $label: [llength $short] inputs under the hold margin of $hold_margin ns"
