# ==============================================================================
# channel_usage.tcl  -  global-route usage of the bank channels
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
read_db $::env(USAGE_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Guides of every signal net, by layer, as boxes in dbu
set guides [dict create]
set guide_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr guide_count
  }
}
if {!$guide_count} {
  utl::error FLW 970 "no global-route guides in $::env(USAGE_ODB)"
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# A channel lies between the pin edges of a bank's two macros. Usage is the
# guides' length along the layer's direction inside the channel, against the
# layer's tracks through it over the same length, before any derate.
puts [format "%-5s %-32s %-10s %7s %10s %10s %7s" Bank "Channel x0 y0 x1 y1 (um)" Layer Tracks "Used (um)" "Free (um)" "Usage"]
foreach bank {0 1 2} {
  set upper [[bank_macro $bank re] getBBox]
  set lower [[bank_macro $bank im] getBBox]
  set x0 [expr {max([$upper xMin], [$lower xMin])}]
  set x1 [expr {min([$upper xMax], [$lower xMax])}]
  set y0 [$lower yMax]
  set y1 [$upper yMin]
  if {$x1 <= $x0 || $y1 <= $y0} {
    utl::error FLW 971 "bank $bank has no channel between its macros"
  }
  set channel [format "%.1f %.1f %.1f %.1f" [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]

  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      utl::error FLW 972 "no tracks on $name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      set tracks [llength [lmap y [$grid getGridY] {expr {$y >= $y0 && $y <= $y1 ? $y : [continue]}}]]
      set length [expr {$x1 - $x0}]
    } else {
      set tracks [llength [lmap x [$grid getGridX] {expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}}]]
      set length [expr {$y1 - $y0}]
    }
    set used 0
    foreach box [expr {[dict exists $guides $name] ? [dict get $guides $name] : {}}] {
      lassign $box bx0 by0 bx1 by1
      set cx [expr {min($bx1, $x1) - max($bx0, $x0)}]
      set cy [expr {min($by1, $y1) - max($by0, $y0)}]
      if {$cx <= 0 || $cy <= 0} {
        continue
      }
      incr used [expr {$horizontal ? $cx : $cy}]
    }
    set capacity [expr {double($tracks) * $length}]
    puts [format "%-5d %-32s %-10s %7d %10.0f %10.0f %6.1f%%" $bank $channel $name $tracks \
      [to_um $used] [to_um $capacity] [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]]
  }
}
