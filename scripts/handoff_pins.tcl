# ==============================================================================
# handoff_pins.tcl  -  signal pin order of a flow database
# ==============================================================================

read_db $::env(HANDOFF_ODB)
source [file dirname [info script]]/../flow/setup.tcl

lassign [die_box] die_west die_south die_east die_north
set edge_rank {north 0 south 1 east 2 west 3}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Supply pins are the TopMetal1 straps over the core and lie on no edge
set rows {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    utl::error FLW 942 "$name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  set west  [to_um [$box xMin]]
  set south [to_um [$box yMin]]
  set east  [to_um [$box xMax]]
  set north [to_um [$box yMax]]

  if {$north == $die_north} {
    set edge north
    set position [expr {($west + $east) / 2 - $die_west}]
  } elseif {$south == $die_south} {
    set edge south
    set position [expr {($west + $east) / 2 - $die_west}]
  } elseif {$east == $die_east} {
    set edge east
    set position [expr {($south + $north) / 2 - $die_south}]
  } elseif {$west == $die_west} {
    set edge west
    set position [expr {($south + $north) / 2 - $die_south}]
  } else {
    utl::error FLW 943 "$name lies on no edge of the die"
  }
  lappend rows [list $name $edge [[$box getTechLayer] getName] $position [dict get $edge_rank $edge]]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# By edge, then west to east or south to north
set rows [lsort -integer -index 4 [lsort -real -index 3 $rows]]

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "pin,edge,layer,position_um"
foreach row $rows {
  lassign $row name edge layer position
  puts $channel [format "%s,%s,%s,%.3f" $name $edge $layer $position]
}
close $channel
puts "[llength $rows] signal pins"
