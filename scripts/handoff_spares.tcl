# ==============================================================================
# handoff_spares.tcl  -  list of the spare cells of a flow database
# ==============================================================================

read_db $::env(HANDOFF_ODB)
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../eco/spares/mix.tcl

set block [ord::get_db_block]

# Tie nets of each group
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${::spare_prefix}(g\\d+)_tie\\d+\$" [$inst getName] -> group]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend tie_nets $group [[$iterm getNet] getName]
      }
    }
  }
}

# One row for each spare and tie cell of a group: its lower-left corner and
# orientation as placed, and its state. A spare is in use once an input has
# left its group's tie nets or its output is on a net, and its row then
# lists those pins as pin=net, inputs first. Net names are written without
# the database's escapes, as a change file gives them. A database without
# spares gives the header alone.
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::spare_prefix* $name]} {
    continue
  }
  if {![regexp "^${::spare_prefix}(g\\d+)_(\[a-z\]+)(\\d+)\$" $name -> group kind index]} {
    utl::error FLW 950 "spare $name does not follow the naming rule"
  }

  set inputs {}
  set outputs {}
  set ties [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : {}}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "none" : [string map {\\ ""} [$net getName]]}]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ni $ties} {
        lappend inputs "[$mterm getName]=$net_name"
      }
    } elseif {$net ne "NULL"} {
      lappend outputs "[$mterm getName]=$net_name"
    }
  }
  set nets [join [concat [lsort $inputs] [lsort $outputs]] " "]
  if {$kind eq "tie"} {
    set state tie
  } elseif {$nets eq ""} {
    set state free
  } else {
    set state used
  }
  if {[string first , $nets] >= 0 || [string first \" $nets] >= 0} {
    set nets "\"[string map {\" \"\"} $nets]\""
  }

  lassign [$inst getLocation] x y
  lappend rows [list $group $name [[$inst getMaster] getName] [format %.3f [to_um $x]] [format %.3f [to_um $y]] \
    [$inst getOrient] $state $nets]
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "group,name,cell,x_um,y_um,orientation,state,nets"
foreach row [lsort -dictionary -index 1 $rows] {
  puts $channel [join $row ,]
}
close $channel

set states [dict create free 0 used 0 tie 0]
foreach row $rows {
  dict incr states [lindex $row 6]
}
puts "[llength $rows] spare cells: [dict get $states used] in use, [dict get $states free] free,\
  [dict get $states tie] tie cells"
