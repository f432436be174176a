# ==============================================================================
# eco_route.tcl  -  timing reports and routing of an ECO round
# ==============================================================================

# Estimate after the repair, one extraction for both corners
define_process_corner -ext_model_index 0 routed
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s %-4s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Master and place of every instance, to find what a round changed
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Legalize and route what a round changed. Only new and resized cells move
# in legalization, and only nets with an added, resized or moved cell on
# them are routed again. Run e03 found this clean on r42's database, where
# kept wires had once stopped the router (DRT-1010, r11 and r18). Routing
# every net again moves the critical nets that the repair never touched:
# after r43's ECO the scaler's select read 0.25 ns worse than on the routed
# database, with its last gates' loads grown from 34 and 86 fF to 86 and
# 114 fF. Rerouted nets can break the antenna rule again. One round of
# diodes left two nets over the rule in run r41, so it is repeated as the
# flow does. repair_antennas returns true even when it finds nothing, so the
# routed check decides each round.
proc legalize_and_route {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted [dict create]
  foreach inst [$block getInsts] {
    if {[unchanged $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  set touched 0
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  puts "ECO: $added cells added, $touched nets routed again"
  global_route -end_incremental

  set route_args [list -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
  }
  check_antennas
}
