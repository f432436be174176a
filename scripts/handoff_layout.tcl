# ==============================================================================
# handoff_layout.tcl  -  pins and instances of a flow database
# ==============================================================================

read_db $::env(HANDOFF_ODB)
source [file dirname [info script]]/../flow/setup.tcl

set block [ord::get_db_block]
set channel [open $::env(HANDOFF_OUT) w]

proc box_microns {box} {
  return "[to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
}

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------

puts $channel "die [box_microns [$block getDieArea]]"

# One line for each pin shape
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName] [box_microns $box]"
    }
  }
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr count "[$master getName] [$master getType]"
}
foreach key [lsort [dict keys $count]] {
  puts $channel "master $key [dict get $count $key]"
}
puts $channel "instances [llength [$block getInsts]]"

# Spare and tie cells of the spare groups, by name, each with the signal
# pins and their nets (- for none) and the count of other pins on the net
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $channel "spare [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y] [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $channel "spare_pin [$inst getName] [$mterm getName] [$mterm getIoType] - 0"
    } else {
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      puts $channel "spare_pin [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName] $others"
    }
  }
}
close $channel
