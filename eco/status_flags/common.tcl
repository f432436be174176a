# ==============================================================================
# common.tcl  -  procedures shared by the saturation-flag ECO steps
# ==============================================================================

proc stop {message} {
  puts "ECO ERROR: $message"
  exit 1
}

# The database keeps the netlist's escaped brackets in its names
proc odb_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL"} {
    stop "net $name not found"
  }
  return $net
}

# Instance of an RTL register, by the name that synthesis gives it
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lindex [split [$inst getName] "\$"] 0] eq [odb_name $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "register $name found [llength $found] times"
  }
  return [lindex $found 0]
}

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "pin $name not found"
  }
  return $pin
}

# A buffer or delay cell in front of one load pin, placed at x y (um). The
# resizer adds a number to the name given, so the cell is taken from its
# return value.
proc insert_before {cell load x y name} {
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $load \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  if {$inst eq "NULL" || $inst eq ""} {
    stop "no $cell inserted in front of [get_full_name $load]"
  }
  lappend ::new_cells $inst
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Only the new cells move: every other cell is locked while they are
# legalized into the free sites nearest their groups
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
# Every net with a pin on one of the cells is routed again: the tapped nets,
# the clock leaves, the chain links and the ring's next-state nets among them
proc route_new {cells} {
  set rerouted [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $cells] cells placed, [dict size $rerouted] nets routed again"
  global_route -end_incremental

  set route_args [list -output_drc $::env(ECO_WORK)/status_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
  }
  check_antennas

  dict for {name net} $rerouted {
    if {[$net getWire] eq "NULL"} {
      stop "net $name is left without wires"
    }
  }
}
