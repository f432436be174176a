# ==============================================================================
# lane_report.tcl  -  product lane registers against their bank
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
read_db $::env(LANE_ODB)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Register groups of lane k, by RTL name
proc lane_group {lane group} {
  set patterns [dict create \
    element "u_buffer\\.element_\[ab\]\\\\?\\\[(\\d+)\\\\?\\\]" \
    first   "u_lane${lane}\\.(real|imag)_(sum|carry)" \
    second  "u_lane${lane}\\.out_(real|imag)" \
    capture "u_bank${lane}/capture_(real|imag)"]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {\$_} $name]} {
      continue
    }
    if {$group eq "element"} {
      if {[regexp [dict get $patterns element] $name -> bit] && $bit / 24 == $lane} {
        lappend found $inst
      }
    } elseif {[regexp [dict get $patterns $group] $name]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 970 "lane $lane has no $group registers"
  }
  return $found
}

# Mean place and spread (the mean distance of the group's registers from
# that place), in um
proc group_stats {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set mx [expr {$sx / [llength $insts]}]
  set my [expr {$sy / [llength $insts]}]
  set spread 0.0
  set widest 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    set spread [expr {$spread + $distance / [llength $insts]}]
    set widest [expr {max($widest, $distance)}]
  }
  return [list $mx $my $spread $widest]
}

puts [format "%-4s %-8s %5s %14s %11s %11s" Lane Group Count "Mean (um)" "Spread (um)" "Widest (um)"]
set means [dict create]
foreach lane {0 1 2} {
  foreach group {element first second capture} {
    set insts [lane_group $lane $group]
    lassign [group_stats $insts] mx my spread widest
    dict set means $lane $group [list $mx $my]
    puts [format "%-4d %-8s %5d %6.0f, %6.0f %11.0f %11.0f" $lane $group [llength $insts] $mx $my $spread $widest]
  }
}

puts ""
puts [format "%-4s %18s %18s %18s %18s" Lane "element to first" "first to second" "second to capture" "element to capture"]
foreach lane {0 1 2} {
  set row {}
  foreach pair {{element first} {first second} {second capture} {element capture}} {
    lassign [dict get $means $lane [lindex $pair 0]] x0 y0
    lassign [dict get $means $lane [lindex $pair 1]] x1 y1
    lappend row [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts [format "%-4d %18.0f %18.0f %18.0f %18.0f" $lane {*}$row]
}
