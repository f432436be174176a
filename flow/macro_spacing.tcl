# ==============================================================================
# macro_spacing.tcl  -  SRAM macros spaced apart on the routed database
# ==============================================================================

# The kit's SRAM layouts draw NWell, Metal1, Metal2 and Metal4 up to their
# outline, so two abutted macros break NW.b, M1.b and M2.b across the common
# edge. The floorplan abuts the backs of neighbouring bank sandwiches and the
# two tables. Each such pair is spaced here by moving its macros apart, into
# their own keep-outs, which hold no cell. The spacing is above the kit's
# widest rule between shapes on the two sides (NW.b1, 1.8 um of PWell
# between NWells of different nets).
set macro_spacing 2.0

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc bloat {box amount} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# Each shape of a routed signal net's wire, as {layers box}: the layer of a
# segment, or the bottom and top layers of a via
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [box_of [$shape getBox]]]
    }
  }
  odb::delete_dbWirePathShape $item
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# Supply pin shapes of a macro on one layer, in die coordinates, by net. The
# macros are placed R0 or MX only.
proc macro_supply_pins {inst layer_name} {
  set pins [dict create]
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    utl::error FLW 963 "[$inst getName] is placed $orientation"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$orientation eq "R0"} {
          set box [list [expr {$x0 + [$geometry xMin]}] [expr {$y0 + [$geometry yMin]}] \
                        [expr {$x0 + [$geometry xMax]}] [expr {$y0 + [$geometry yMax]}]]
        } else {
          set box [list [expr {$x0 + [$geometry xMin]}] [expr {$y1 - [$geometry yMax]}] \
                        [expr {$x0 + [$geometry xMax]}] [expr {$y1 - [$geometry yMin]}]]
        }
        dict lappend pins [$net getName] $box
      }
    }
  }
  return $pins
}

# Every supply shape, as {sbox net box layer}, with a via's bottom layer
proc supply_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        lappend shapes [list $sbox [$net getName] [box_of $sbox] $layer]
      }
    }
  }
  return $shapes
}

# The supply grid's Metal5 stripes and its vias from Metal4 and from Metal5,
# as {sbox net box kind} lists
proc grid_shapes {} {
  set shapes {}
  foreach entry [supply_shapes] {
    lassign $entry sbox net box layer
    if {[$sbox isVia]} {
      set kind [string map {metal via} [string tolower $layer]]
    } else {
      set kind [string tolower $layer]
    }
    if {$kind in {via4 via5 metal5}} {
      lappend shapes [list $sbox $net $box $kind]
    }
  }
  return $shapes
}

# A grid shape moved by dx dy, as a new entry
proc move_grid_shape {entry dx dy} {
  lassign $entry sbox net box kind
  set swire [$sbox getSWire]
  set type [$sbox getWireShapeType]
  if {[$sbox isVia]} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      utl::error FLW 960 "grid via of $net at $box is not a block via"
    }
    lassign [$sbox getViaXY] x y
    odb::dbSBox_destroy $sbox
    set sbox [odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type]
  } else {
    set layer [$sbox getTechLayer]
    set direction [$sbox getDirection]
    lassign $box x0 y0 x1 y1
    odb::dbSBox_destroy $sbox
    set sbox [odb::dbSBox_create $swire $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
      [expr {$x1 + $dx}] [expr {$y1 + $dy}] $type $direction]
  }
  return [list $sbox $net [box_of $sbox] $kind]
}

# A stripe drawn out to cover a box, as a new entry
proc stretch_stripe {entry box} {
  lassign $entry sbox net stripe_box kind
  lassign $stripe_box sx0 sy0 sx1 sy1
  lassign $box bx0 by0 bx1 by1
  set swire [$sbox getSWire]
  set type [$sbox getWireShapeType]
  set layer [$sbox getTechLayer]
  set direction [$sbox getDirection]
  odb::dbSBox_destroy $sbox
  set sbox [odb::dbSBox_create $swire $layer [expr {min($sx0, $bx0)}] $sy0 [expr {max($sx1, $bx1)}] $sy1 \
    $type $direction]
  return [list $sbox $net [box_of $sbox] $kind]
}

# Room beyond one edge of a macro, to the nearest supply shape below Metal5
# along that edge: the first row's rail or the via stack from it to a
# TopMetal1 strap
proc far_clearance {inst side limit} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set room $limit
  foreach entry [supply_shapes] {
    lassign $entry sbox net box layer
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
      continue
    }
    lassign $box a b c d
    switch $side {
      south { set gap [expr {($a < $x1 && $c > $x0) ? $y0 - $d : $limit}] }
      north { set gap [expr {($a < $x1 && $c > $x0) ? $b - $y1 : $limit}] }
      west  { set gap [expr {($b < $y1 && $d > $y0) ? $x0 - $c : $limit}] }
      east  { set gap [expr {($b < $y1 && $d > $y0) ? $a - $x1 : $limit}] }
    }
    if {$gap >= 0 && $gap < $room} {
      set room $gap
    }
  }
  return $room
}

# Shortfalls between facing edges, as {inst dx dy} moves. The shortfall is
# shared so that both macros keep as much room as they can to the supply
# shapes beyond their far edges, because a macro pushed close to a row's via
# stack leaves its pins there no access. A macro whose far edge is on the
# core's edge does not move.
proc macro_moves {spacing core} {
  lassign $core cx0 cy0 cx1 cy1
  set limit [expr {10 * $spacing}]
  set moves {}
  set macros [macro_insts]
  foreach a $macros {
    lassign [box_of [$a getBBox]] ax0 ay0 ax1 ay1
    foreach b $macros {
      lassign [box_of [$b getBBox]] bx0 by0 bx1 by1
      if {$a eq $b} {
        continue
      }
      if {$ay0 < $by1 && $by0 < $ay1 && $bx0 >= $ax1 && $bx0 - $ax1 < $spacing} {
        set shortfall [expr {$spacing - ($bx0 - $ax1)}]
        set axis x
        set a_room [expr {$ax0 > $cx0 ? [far_clearance $a west $limit] : 0}]
        set b_room [expr {$bx1 < $cx1 ? [far_clearance $b east $limit] : 0}]
      } elseif {$ax0 < $bx1 && $bx0 < $ax1 && $by0 >= $ay1 && $by0 - $ay1 < $spacing} {
        set shortfall [expr {$spacing - ($by0 - $ay1)}]
        set axis y
        set a_room [expr {$ay0 > $cy0 ? [far_clearance $a south $limit] : 0}]
        set b_room [expr {$by1 < $cy1 ? [far_clearance $b north $limit] : 0}]
      } else {
        continue
      }
      if {$a_room + $b_room < $shortfall} {
        utl::error FLW 964 "[$a getName] and [$b getName] have [expr {$a_room + $b_room}] dbu of room for a shortfall of $shortfall"
      }
      set a_share [expr {10 * round(($a_room - $b_room + $shortfall) / 20.0)}]
      set a_share [expr {min(max($a_share, 0), $shortfall, $a_room)}]
      set b_share [expr {$shortfall - $a_share}]
      puts [format "Macro spacing: %s and %s %.3f um short, room %.3f and %.3f um" [$a getName] [$b getName] \
        [expr {$shortfall / 1000.0}] [expr {$a_room / 1000.0}] [expr {$b_room / 1000.0}]]
      if {$axis eq "x"} {
        lappend moves [list $a [expr {-$a_share}] 0] [list $b $b_share 0]
      } else {
        lappend moves [list $a 0 [expr {-$a_share}]] [list $b 0 $b_share]
      }
    }
  }
  return $moves
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing_dbu [expr {round($macro_spacing * $dbu)}]
set core [box_of [$block getCoreArea]]
set grid [grid_shapes]
set moved {}
set moved_top_vias [dict create]

# Ground that the moves newly cover, as {layers box}: a macro's strip on
# Metal1 to Metal4, and the Metal5 and top vias of its moved grid
set new_ground {}
set lower_layers {Metal1 Metal2 Metal3 Metal4}

for {set round 0} {$round < 4} {incr round} {
  set moves [macro_moves $spacing_dbu $core]
  if {$moves eq {}} {
    break
  }
  foreach move $moves {
    lassign $move inst dx dy
    if {$dx == 0 && $dy == 0} {
      continue
    }
    set old [box_of [$inst getBBox]]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    set new [box_of [$inst getBBox]]
    if {$inst ni $moved} {
      lappend moved $inst
    }
    puts [format "Macro spacing: %s moved by %.3f %.3f um" [$inst getName] \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]

    lassign $old ox0 oy0 ox1 oy1
    lassign $new nx0 ny0 nx1 ny1
    if {$dx > 0} {
      lappend new_ground [list $lower_layers [list $ox1 $ny0 $nx1 $ny1]]
    } elseif {$dx < 0} {
      lappend new_ground [list $lower_layers [list $nx0 $ny0 $ox0 $ny1]]
    } elseif {$dy > 0} {
      lappend new_ground [list $lower_layers [list $nx0 $oy1 $nx1 $ny1]]
    } else {
      lappend new_ground [list $lower_layers [list $nx0 $ny0 $nx1 $oy0]]
    }

    # An upright move takes the macro's Metal5 stripes along, with their vias
    # to its pins and to the upright TopMetal1 straps. A sideways move takes
    # only the vias to its pins, along their stripes, and draws a stripe out
    # where such a via would overhang its end.
    set stripes_over {}
    if {$dy != 0} {
      foreach entry $grid {
        lassign $entry sbox net box kind
        lassign $box bx0 by0 bx1 by1
        if {$kind eq "metal5" && $by0 >= $oy0 && $by1 <= $oy1 && $bx0 < $ox1 && $bx1 > $ox0} {
          lappend stripes_over $box
        }
      }
    }
    set kept {}
    set vias {}
    foreach entry $grid {
      lassign $entry sbox net box kind
      set take 0
      if {$dy != 0 && $kind eq "metal5"} {
        set take [expr {$box in $stripes_over}]
      } elseif {$dy != 0 && $kind eq "via5"} {
        foreach stripe $stripes_over {
          if {[box_inside $box $stripe]} {
            set take 1
            break
          }
        }
      } elseif {$kind eq "via4"} {
        set take [box_inside $box $old]
      }
      if {!$take} {
        lappend kept $entry
        continue
      }
      if {$dy != 0} {
        set entry [move_grid_shape $entry 0 $dy]
        if {$kind eq "via5"} {
          dict set moved_top_vias [lindex $entry 0] 1
        }
        lassign $box bx0 by0 bx1 by1
        lassign [lindex $entry 2] mx0 my0 mx1 my1
        if {$kind eq "metal5"} {
          if {$dy > 0} {
            lappend new_ground [list {Metal5} [list $mx0 $by1 $mx1 $my1]]
          } else {
            lappend new_ground [list {Metal5} [list $mx0 $my0 $mx1 $by0]]
          }
        }
      } else {
        set entry [move_grid_shape $entry $dx 0]
        lappend vias $entry
      }
      lappend kept $entry
    }
    set grid {}
    foreach entry $kept {
      lassign $entry sbox net box kind
      if {$kind eq "metal5"} {
        lassign $box sx0 sy0 sx1 sy1
        foreach via $vias {
          lassign [lindex $via 2] vx0 vy0 vx1 vy1
          if {[lindex $via 1] eq $net && $vy0 >= $sy0 && $vy1 <= $sy1 && $vx1 > $sx0 - abs($dx) && $vx0 < $sx1 + abs($dx)
              && ($vx0 < $sx0 || $vx1 > $sx1)} {
            set entry [stretch_stripe $entry [lindex $via 2]]
            if {$vx1 > $sx1} {
              lappend new_ground [list {Metal5} [list $sx1 $sy0 $vx1 $sy1]]
            } else {
              lappend new_ground [list {Metal5} [list $vx0 $sy0 $sx0 $sy1]]
            }
            lassign [lindex $entry 2] sx0 sy0 sx1 sy1
          }
        }
      }
      lappend grid $entry
    }
  }
}
if {$round == 4} {
  utl::error FLW 961 "macro spacing still short after four rounds of moves"
}

# ------------------------------------------------------------------------------
# Grid check
# ------------------------------------------------------------------------------

# Every grid via on a moved macro lands on one of its Metal4 pins of the
# same net, and it and every moved via to a TopMetal1 strap lie inside a
# Metal5 stripe of their net
set stray 0
set margin [expr {round(10 * $dbu)}]
foreach inst $moved {
  set pins [macro_supply_pins $inst Metal4]
  set footprint [box_of [$inst getBBox]]
  set area [bloat $footprint $margin]
  set vias {}
  set stripes {}
  foreach entry $grid {
    lassign $entry sbox net box kind
    if {![boxes_overlap $box $area]} {
      continue
    }
    if {$kind eq "metal5"} {
      lappend stripes $entry
    } else {
      lappend vias $entry
    }
  }
  set checked 0
  foreach entry $vias {
    lassign $entry sbox net box kind
    set landed 1
    if {$kind eq "via5" && ![dict exists $moved_top_vias $sbox]} {
      continue
    }
    if {$kind eq "via4" && ![box_inside $box $footprint]} {
      continue
    }
    if {$kind eq "via4"} {
      incr checked
      set landed 0
      if {[dict exists $pins $net]} {
        foreach pin [dict get $pins $net] {
          if {[box_inside $box $pin]} {
            set landed 1
            break
          }
        }
      }
    }
    set striped 0
    foreach stripe $stripes {
      if {[lindex $stripe 1] eq $net && [box_inside $box [lindex $stripe 2]]} {
        set striped 1
        break
      }
    }
    if {!$landed || !$striped} {
      puts "Macro spacing: grid via of $net at $box by [$inst getName]: on a pin $landed, in Metal5 $striped"
      incr stray
    }
  }
  if {$checked == 0} {
    utl::error FLW 965 "no grid via found on [$inst getName] to check"
  }
  puts "Macro spacing: [llength $vias] grid vias checked by [$inst getName], $checked of them on its pins"
}
if {$stray > 0} {
  utl::error FLW 962 "$stray grid vias off their Metal4 pin or Metal5 stripe after the macro moves"
}

# ------------------------------------------------------------------------------
# Signal wires in the new ground
# ------------------------------------------------------------------------------

# Wires on those layers within 0.3 um of the new ground, above the spacing
# of Metal1 to Metal5 at these widths, are routed again with the moved
# macros' own nets. A net is searched only where the box of its pins, drawn
# out by 100 um, meets the new ground.
set clearance [expr {round(0.3 * $dbu)}]
set reach [expr {round(100 * $dbu)}]
set cleared 0
set near {}
foreach ground $new_ground {
  lassign $ground layers box
  lappend near [list $layers [bloat $box $clearance]]
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set net_box [bloat [box_of [$net getTermBBox]] $reach]
  set found 0
  foreach ground $near {
    if {[boxes_overlap $net_box [lindex $ground 1]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    continue
  }
  set hit 0
  foreach shape [wire_shapes $wire] {
    lassign $shape shape_layers shape_box
    foreach ground $near {
      lassign $ground layers box
      if {[boxes_overlap $shape_box $box] && [llength [lmap layer $shape_layers {expr {$layer in $layers ? 1 : [continue]}}]] > 0} {
        set hit 1
        break
      }
    }
    if {$hit} {
      break
    }
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "Macro spacing: [llength $moved] macros moved, $cleared nets in their new ground cleared"
