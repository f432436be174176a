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
close $channel
