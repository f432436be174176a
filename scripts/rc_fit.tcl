# ==============================================================================
# rc_fit.tcl  -  parasitics and slack by source, for rc_fit.py
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

set results $::env(RC_RESULTS)
set work    $::env(RC_WORK)
set stage   $::env(RC_STAGE)

# Worst setup endpoints at the slow corner, one line each
proc dump_slack {file} {
  report_checks -path_delay max -scenes slow -format end -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 2.0 -digits 4 > $file
  if {[file size $file] == 0} {
    error "no setup endpoint reported into $file"
  }
}

# Estimates with the values under test, the platform's unless named
set ::layout_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(RC_BASE)]} {
  set ::layout_rc $::env(RC_BASE)
}

proc require {path} {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

# ------------------------------------------------------------------------------
# Flow estimates on the global routes
# ------------------------------------------------------------------------------

if {$stage eq "global"} {
  require $results/5_1_grt.odb
  read_layout $results/5_1_grt.odb
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC_FILE)

  estimate_parasitics -placement -spef_file $work/placement.spef
  dump_slack $work/placement_slack.rpt

  # Routed again with the flow's layers and capacity, because the estimate
  # takes no routes from a guide file (GRT-0008)
  source $::env(FASTROUTE_TCL)
  source [file dirname $::env(FASTROUTE_TCL)]/channels.tcl
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing -spef_file $work/global.spef
  dump_slack $work/global_slack.rpt

  report_wire_length -net [get_nets *] -global_route -verbose -file $work/global_length.rpt
  exit
}

# ------------------------------------------------------------------------------
# Flow extraction and sign-off parasitics on the routed database
# ------------------------------------------------------------------------------

if {$stage ni {routed signoff}} {
  error "RC_STAGE must be global, routed or signoff, not $stage"
}
# Sign-off's parasitics go on the command's own flat copy of the database.
# On the flow's database, whose bank modules are kept, the reader misses the
# clock buffers whose names hold a slash (STA-1648).
set layout $results/6_final.odb
if {$stage eq "signoff"} {
  set layout [file dirname $::env(RC_SIGNOFF)]/layout/final.odb
}
require $layout
read_layout $layout
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# As the flow's final report does, with the database's cut resistances
if {$stage eq "routed"} {
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $work/rcx.spef
  read_spef -corner slow $work/rcx.spef
  read_spef -corner fast $work/rcx.spef
  dump_slack $work/rcx_slack.rpt
  exit
}

# The command writes "|" as its divider, because the flat names hold slashes
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(RC_SIGNOFF)/$name.spef
  require $spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
dump_slack $work/signoff_slack.rpt
