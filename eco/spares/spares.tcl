# ==============================================================================
# spares.tcl  -  spare groups placed into release 1.4's routed layout
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl
source $::env(PROJECT_DIR)/eco/status_flags/common.tcl
source [file dirname [info script]]/mix.tcl

read_layout $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set block [ord::get_db_block]
set start_time [clock seconds]

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y box {margin 0}} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

# A place on a macro goes to the nearest of the four points 15 um beyond its
# edges that lies in the core and off every macro
proc off_macro {x y} {
  set gap [to_dbu 15]
  foreach box $::macro_boxes {
    if {![inside $x $y $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set best {}
    foreach candidate [list [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]] \
                            [list [expr {$x0 - $gap}] $y] [list [expr {$x1 + $gap}] $y]] {
      lassign $candidate cx cy
      if {![inside $cx $cy $::core_box] || [on_macro $cx $cy]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    return $best
  }
  return [list $x $y]
}

# Centre of the registers whose names match a pattern
proc register_centre {pattern} {
  set sx 0
  set sy 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lassign [center $inst] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {$count == 0} {
    stop "no register matches $pattern"
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Anchored groups at the logic that control and status fixes touch
set anchors {
  u_accumulation.u_bank0/sum_*
  u_accumulation.u_bank1/sum_*
  u_accumulation.gen_lane2.u_bank2/sum_*
  u_ring.ring*
  u_control.status_hold*
  u_readout.u_scaler.*
  u_matrix.mat_data*
}
set places {}
foreach pattern $anchors {
  lappend places [register_centre $pattern]
}

# Lattice over the core. A point beyond the core is pulled onto its edge, one
# on a macro goes beside it, and one within half a pitch of a group already
# placed is dropped.
set pitch [to_dbu $::spare_pitch_um]
set edge [to_dbu 12]
lassign $core_box x0 y0 x1 y1
set row 0
for {set y [expr {$y0 - $pitch / 2}]} {$y < $y1 + $pitch} {incr y $pitch} {
  for {set x [expr {$x0 - 2 * $pitch + ($row % 2) * $pitch}]} {$x < $x1 + $pitch} {incr x [expr {2 * $pitch}]} {
    set px [expr {min(max($x, $x0 + $edge), $x1 - $edge)}]
    set py [expr {min(max($y, $y0 + $edge), $y1 - $edge)}]
    set place [off_macro $px $py]
    if {$place eq ""} {
      continue
    }
    lassign $place px py
    set near 0
    foreach other $places {
      lassign $other ox oy
      if {abs($ox - $px) + abs($oy - $py) <= $pitch / 2} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend places $place
    }
  }
  incr row
}
set lattice [expr {[llength $places] - [llength $anchors]}]

puts "SPARES: [llength $anchors] anchored groups and $lattice on the lattice"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Free row intervals, read from the fill cells, which fill every free site
set free_rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} {
    lassign [$inst getLocation] x y
    dict lappend free_rows $y [list $x [expr {$x + [$master getWidth]}] [$inst getOrient]]
  }
}
set intervals {}
dict for {y pieces} $free_rows {
  set open {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x0 x1 orient
    if {$open ne "" && [lindex $open 1] == $x0} {
      lset open 1 $x1
    } else {
      if {$open ne ""} {
        lappend intervals [list $y {*}$open]
      }
      set open [list $x0 $x1 $orient]
    }
  }
  lappend intervals [list $y {*}$open]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
puts "SPARES: [llength $intervals] free row intervals"

# A group's cells are packed, widest first, into the free intervals nearest
# its place, each from the interval's end nearer the place, so that the
# group stays compact and no other cell moves. Where 60 um around the place
# has too little room, the search widens.
proc near_intervals {x y reach} {
  set near {}
  set index 0
  foreach interval $::intervals {
    lassign $interval iy x0 x1
    set cy [expr {$iy + $::row_height / 2}]
    if {abs($cy - $y) <= $reach && $x1 > $x - $reach && $x0 < $x + $reach} {
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      lappend near [list [expr {abs($cy - $y) + $dx}] $index]
    }
    incr index
  }
  return [lsort -integer -index 0 $near]
}

proc pack_group {insts x y} {
  set sized [lmap inst $insts { list [[$inst getMaster] getWidth] $inst }]
  set waiting [lsort -integer -decreasing -index 0 $sized]
  foreach reach_um {60 100 150 200} {
    set near [near_intervals $x $y [to_dbu $reach_um]]
    set left {}
    foreach item $waiting {
      lassign $item width inst
      set placed 0
      foreach candidate $near {
        set index [lindex $candidate 1]
        lassign [lindex $::intervals $index] iy x0 x1 orient
        if {$x1 - $x0 < $width} {
          continue
        }
        if {abs($x0 - $x) <= abs($x1 - $x)} {
          $inst setLocation $x0 $iy
          lset ::intervals $index 1 [expr {$x0 + $width}]
        } else {
          $inst setLocation [expr {$x1 - $width}] $iy
          lset ::intervals $index 2 [expr {$x1 - $width}]
        }
        $inst setOrient $orient
        $inst setPlacementStatus PLACED
        set placed 1
        break
      }
      if {!$placed} {
        lappend left $item
      }
    }
    set waiting $left
    if {[llength $waiting] == 0} {
      return
    }
  }
  stop "no free site for [llength $waiting] cells within 200 um of [to_um $x] [to_um $y]"
}

# Incremental routing starts before the first new cell, so that the global
# router sees every new net
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/channels.tcl
read_guides $::env(ECO_GUIDES)
global_route -start_incremental

set new_cells {}
set spare_cells {}
set tie_nets {}

proc new_inst {name master x y} {
  set library_master [[ord::get_db] findMaster $master]
  if {$library_master eq "NULL"} {
    stop "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $library_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# Every input of a group is tied low, eight inputs to a tie cell. The flip-
# flops are then held in reset with their clock low, and every output rests
# at a fixed level.
proc make_group {x y} {
  set name [format "%sg%02d" $::spare_prefix $::group]
  set inputs {}
  set members {}
  foreach {kind master count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_inst ${name}_$kind$index $master $x $y]
      lappend ::spare_cells $inst
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
    set tie [new_inst ${name}_tie$ties $::spare_tie $x $y]
    lappend members $tie
    set net [odb::dbNet_create [ord::get_db_block] ${name}_tie${ties}_low]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ::tie_nets $net
    incr ties
  }
  pack_group $members $x $y
  incr ::group

  # Centre of the packed cells' box
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set group 0
set centres [lmap place $places { make_group {*}$place }]

# Dropped and moved points, and the packing, can leave places uncovered, so
# a group is added at the standard cell farthest from every group's centre
# until none is farther than the cover
set cover [to_dbu $::spare_cover_um]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match $::spare_prefix* [$inst getName]]} {
    lappend cells {*}[center $inst]
  }
}
set nearest {}
foreach {x y} $cells {
  set best inf
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
  }
  lappend nearest $best
}
set added 0
while 1 {
  set worst 0
  set worst_index 0
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $cover} {
    break
  }
  lassign [make_group {*}[lrange $cells [expr {2 * $worst_index}] [expr {2 * $worst_index + 1}]]] cx cy
  incr added
  set updated {}
  foreach {x y} $cells distance $nearest {
    lappend updated [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
  }
  set nearest $updated
}
puts [format "SPARES: %d groups added for cover, farthest cell %.1f um from a group's centre" $added [to_um $worst]]
puts "SPARES: $group groups, [llength $spare_cells] spare cells, [llength $tie_nets] tie cells"

# The legalizer, with every other cell locked, settles the packed cells
legalize_new
global_connect

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# The tie nets alone are routed. Antenna repair and the check of every new
# net follow the saturation-flag ECO's.
puts "SPARES: [llength $tie_nets] new nets to route"
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_WORK)/spares_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    stop "net [$net getName] is left without wires"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Marked only now, because the supply connection skips marked cells
foreach inst $new_cells {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set channel [open $::env(ECO_WORK)/new_cells.txt w]
foreach inst $new_cells {
  puts $channel [$inst getName]
}
close $channel

write_guides $::env(ECO_WORK)/spares.guide
write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
puts [format "SPARES: stage took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
