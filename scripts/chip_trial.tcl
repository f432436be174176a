# ==============================================================================
# chip_trial.tcl  -  the block's abstract in a test chip top
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set abstract    $::env(CHIP_TRIAL_LEF)
set work        $::env(CHIP_TRIAL_DIR)
set python      [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lef_antenna [file join [file dirname [file normalize [info script]]] lef_antenna.py]

proc verdict {item pass text} {
  puts "[expr {$pass ? {PASS} : {FAIL}}] $item: $text"
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $abstract

set db   [ord::get_db]
set tech [$db getTech]

# Signal pins of the abstract with their gate and diffusion areas (um2)
# and the routing level of their layer
set master [$db findMaster flinders_cov]
set pin_areas [dict create]
foreach line [split [string trim [exec $python $lef_antenna pins $abstract]] \n] {
  lassign $line name direction gate diff
  set shape [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  dict set pin_areas $name [dict create direction $direction gate $gate diff $diff \
                                        level [[$shape getTechLayer] getRoutingLevel]]
}

# Pin of one direction with the smallest area of one kind and none of the
# other. A diode inside the block would lift an input's limit, and a gate
# behind an output would share its wire. Ties go to the lowest pin layer,
# then to the abstract's order.
proc smallest {direction key other} {
  global pin_areas
  set candidates {}
  dict for {name areas} $pin_areas {
    if {[dict get $areas direction] eq $direction && [dict get $areas $key] > 0 &&
        [dict get $areas $other] == 0} {
      lappend candidates [list [dict get $areas $key] [dict get $areas level] $name]
    }
  }
  return [lindex [lsort -real -index 0 [lsort -integer -index 1 $candidates]] 0 2]
}

# Pins of the antenna cases, and copies of the abstract without their
# antenna statements. The copies are read with the other libraries, since
# the database takes no new master once the top exists. An abstract without
# antenna statements gives no pins, and its cases fail.
set input [expr {[info exists ::env(CHIP_TRIAL_INPUT)] && $::env(CHIP_TRIAL_INPUT) ne "" ?
                 $::env(CHIP_TRIAL_INPUT) : [smallest INPUT gate diff]}]
set output [expr {[info exists ::env(CHIP_TRIAL_OUTPUT)] && $::env(CHIP_TRIAL_OUTPUT) ne "" ?
                  $::env(CHIP_TRIAL_OUTPUT) : [smallest OUTPUT diff gate]}]
foreach pin [list $input $output] {
  if {$pin ne "" && ![dict exists $pin_areas $pin]} {
    utl::error FLW 961 "the abstract has no signal pin $pin"
  }
}
puts "antenna cases on input '$input' and output '$output'"

if {$input ne ""} {
  puts [exec $python $lef_antenna strip $abstract $work/flinders_cov_no_gate.lef \
          --pin $input --macro flinders_cov_no_gate]
  read_lef $work/flinders_cov_no_gate.lef
}
if {$output ne ""} {
  puts [exec $python $lef_antenna strip $abstract $work/flinders_cov_no_diff.lef \
          --pin $output --statement DIFFAREA --macro flinders_cov_no_diff]
  read_lef $work/flinders_cov_no_diff.lef
}

# ------------------------------------------------------------------------------
# Test top
# ------------------------------------------------------------------------------

# Every top wire is one margin long, so that a plain wire stays well inside
# the antenna ratio of the smallest gate. The margin is a multiple of both
# track pitches, which keeps the block's pins on the top's tracks.
set margin 30.24

set chip [odb::dbChip_create $db $tech]
set top  [odb::dbBlock_create $chip chip_trial]

set die_width  [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
set die_height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
$top setDieArea [odb::new_Rect 0 0 [dbu $die_width] [dbu $die_height]]
$top setCoreArea [odb::new_Rect 0 0 [dbu $die_width] [dbu $die_height]]

set block [odb::dbInst_create $top $master u_block]
$block setOrient R0
$block setLocation [dbu $margin] [dbu $margin]
# FIRM is the database's name for a FIXED placement
$block setPlacementStatus FIRM
set block_box [box_list [$block getBBox]]
lassign $block_box block_west block_south block_east block_north

# One port for each signal pin, on the top's edge nearest to it, with the
# pin's own layer and width
lassign [box_list [$top getDieArea]] die_west die_south die_east die_north
set pin_boxes [dict create]
foreach iterm [$block getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name  [$mterm getName]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  lassign [box_list $shape] x1 y1 x2 y2
  set pin [list [expr {$x1 + $block_west}] [expr {$y1 + $block_south}] \
             [expr {$x2 + $block_west}] [expr {$y2 + $block_south}]]
  lassign $pin x1 y1 x2 y2

  set reach [dict create \
    north [expr {$die_north - $y2}] south [expr {$y1 - $die_south}] \
    east  [expr {$die_east - $x2}]  west  [expr {$x1 - $die_west}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
  set depth_y [expr {$y2 - $y1}]
  set depth_x [expr {$x2 - $x1}]
  switch $edge {
    north { set port [list $x1 [expr {$die_north - $depth_y}] $x2 $die_north] }
    south { set port [list $x1 $die_south $x2 [expr {$die_south + $depth_y}]] }
    east  { set port [list [expr {$die_east - $depth_x}] $y1 $die_east $y2] }
    west  { set port [list $die_west $y1 [expr {$die_west + $depth_x}] $y2] }
  }

  set net [odb::dbNet_create $top $name]
  $iterm connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$port
  $bpin setPlacementStatus FIRM
  dict set pin_boxes $name [list [$layer getName] $pin $edge $port]
}

# The top is built in the database alone, so the design is declared here
# for the commands that need a linked one
ord::design_created
puts "top [format %.2f $die_width] x [format %.2f $die_height] um, [dict size $pin_boxes] ports"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $top $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The chip's TopMetal2 straps over the block, centred at 48.84 um (VDD) and
# 123.84 um (VSS) from its south edge, each net every 150 um. The offset
# of a stripe is taken to its centre line, the spacing between edges.
set strap_width 10.0
set strap_pitch 150.0
set strap_first {VDD 48.84 VSS 123.84}
define_pdn_grid -macro -name chip_straps -instances u_block -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid chip_straps -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [dict get $strap_first VDD] \
  -spacing [expr {[dict get $strap_first VSS] - [dict get $strap_first VDD] - $strap_width}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid chip_straps -layers {TopMetal1 TopMetal2}
pdngen

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal1-TopMetal2
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $work/chip_trial_routed.odb

# ------------------------------------------------------------------------------
# Routing check
# ------------------------------------------------------------------------------

# A net is routed when its wire joins the block's pin to the top's port.
# Vias are taken as their outline on both of their metal layers.
proc wire_groups {net} {
  set groups {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $groups
  }
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set item  [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      set box [box_list $shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend groups [list [list [[$via getBottomLayer] getName] {*}$box] \
                             [list [[$via getTopLayer] getName] {*}$box]]
      } else {
        lappend groups [list [list [[$shape getTechLayer] getName] {*}$box]]
      }
    }
  }
  return $groups
}

proc joins {net terminals} {
  set groups {}
  foreach terminal $terminals {
    lappend groups [list $terminal]
  }
  lappend groups {*}[wire_groups $net]

  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
        foreach a [lindex $groups $i] {
          foreach b [lindex $groups $j] {
            if {[lindex $a 0] eq [lindex $b 0] && [overlap [lrange $a 1 end] [lrange $b 1 end]]} {
              set merged 1
            }
          }
        }
        if {$merged} {
          lset groups $i [concat [lindex $groups $i] [lindex $groups $j]]
          set groups [lreplace $groups $j $j]
        }
      }
    }
  }
  foreach terminal $terminals {
    if {[lsearch -exact [lindex $groups 0] $terminal] < 0} {
      return 0
    }
  }
  return 1
}

set routed 0
set open {}
dict for {name pin} $pin_boxes {
  lassign $pin layer pin_box edge port_box
  if {[joins [$top findNet $name] [list [list $layer {*}$pin_box] [list $layer {*}$port_box]]]} {
    incr routed
  } else {
    lappend open $name
  }
}
set pin_count [dict size $pin_areas]
verdict routing_pins [expr {$routed == $pin_count && [dict size $pin_boxes] == $pin_count}] \
  "$routed of $pin_count signal pins joined to their ports[expr {[llength $open] ? ", open: [lrange $open 0 9]" : ""}]"
verdict routing_violations [expr {$violations == 0}] "$violations violations from the detailed router"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Largest cumulative area ratio of a checker's report
proc checker_ratio {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set ratio 0.0
  set pattern {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \(Cumulative area\)}
  foreach {match value} [regexp -all -inline $pattern $text] {
    set ratio [expr {max($ratio, $value)}]
  }
  return $ratio
}

set flagged [check_antennas -verbose -report_file $work/antenna_top.rpt]
verdict antenna_top [expr {$flagged == 0}] \
  "$flagged nets flagged on the routed top, largest ratio [format %.2f [checker_ratio $work/antenna_top.rpt]]"

# The cases need only their own nets. Every other wire is taken out, so
# that the long wires cross none. The routed top is kept in the database
# written above.
foreach net [$top getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Vias from a pin's layer down to a cell pin on Metal1
set via_stack {Metal2 {Via1_YY} Metal3 {Via2_YX Via1_YY}}

# Point on a pin's leg, a distance (um) outside the block
proc leg_point {name distance} {
  global pin_boxes block_box
  lassign $block_box block_west block_south block_east block_north
  lassign [dict get $pin_boxes $name] layer_name pin_box edge
  lassign $pin_box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  switch $edge {
    north { return [list $x [expr {$block_north + [dbu $distance]}]] }
    south { return [list $x [expr {$block_south - [dbu $distance]}]] }
    east  { return [list [expr {$block_east + [dbu $distance]}] $y] }
    west  { return [list [expr {$block_west - [dbu $distance]}] $y] }
  }
}

# A case wire leaves the pin straight out to the middle of the margin, then
# runs along the edge towards the farther corner. Its length gives the wire
# the area asked (um2). A cell whose input lies at the tap, a point on the
# leg, or at the end of the run is joined by vias down to Metal1.
#
# The wire stays on the pin's own layer (Metal2 on the north edge, Metal3 on
# the west). A wire on a lower layer reaches the gate only once the pin's
# layer is made, and the checker rightly leaves it out of the ratio.
proc lay_case_wire {name area {tap ""} {end ""}} {
  global top pin_boxes tech margin via_stack die_west die_south die_east die_north
  lassign [dict get $pin_boxes $name] layer_name pin_box edge
  lassign $pin_box x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set half_margin [expr {[dbu $margin] / 2}]
  lassign [leg_point $name [expr {$margin / 2}]] corner_x corner_y
  if {$edge in {north south}} {
    set direction [expr {$die_east - $x > $x - $die_west ? 1 : -1}]
    set room [expr {$direction > 0 ? $die_east - $corner_x : $corner_x - $die_west}]
  } else {
    set direction [expr {$die_north - $y > $y - $die_south ? 1 : -1}]
    set room [expr {$direction > 0 ? $die_north - $corner_y : $corner_y - $die_south}]
  }

  # Both segments are extended by half the width at each end. The checker
  # counts only the wire outside the pin's shape, so the area asked is laid
  # beyond the block's edge: the outer half of the leg and the run.
  set run [expr {round([dbu $area] * 1000.0 / $width) - $width / 2 - $half_margin}]
  if {$run <= 0 || $run > $room - $half_margin} {
    utl::error FLW 960 "$name: a case wire of [format %.2f $area] um2 does not fit the margin"
  }
  if {$edge in {north south}} {
    set end_x [expr {$corner_x + $direction * $run}]
    set end_y $corner_y
  } else {
    set end_x $corner_x
    set end_y [expr {$corner_y + $direction * $run}]
  }

  set net [$top findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $corner_x $corner_y
  $encoder addPoint $end_x $end_y
  if {$end ne ""} {
    foreach via [dict get $via_stack $layer_name] {
      $encoder addTechVia [$tech findVia $via]
    }
  }
  if {$tap ne ""} {
    lassign $tap tap_x tap_y
    $encoder newPath $layer ROUTED
    $encoder addPoint $tap_x $tap_y
    foreach via [dict get $via_stack $layer_name] {
      $encoder addTechVia [$tech findVia $via]
    }
  }
  $encoder end

  return [list $end_x $end_y]
}

# A cell of the kit placed with the centre of its input pin on a point
proc place_on_pin {name master_name pin_name point} {
  global top db
  set master [$db findMaster $master_name]
  set shape [lindex [[lindex [[$master findMTerm $pin_name] getMPins] 0] getGeometry] 0]
  lassign [box_list $shape] x1 y1 x2 y2
  lassign $point x y
  set inst [odb::dbInst_create $top $master $name]
  $inst setOrient R0
  $inst setLocation [expr {$x - ($x1 + $x2) / 2}] [expr {$y - ($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Wire length, layer and area for a case line
proc wire_text {name area} {
  global pin_boxes tech
  set layer [$tech findLayer [lindex [dict get $pin_boxes $name] 0]]
  set length [expr {$area / [ord::dbu_to_microns [$layer getWidth]]}]
  return "[format %.2f $length] um of [$layer getName] ([format %.3f $area] um2)"
}

proc antenna_case {item name expected text} {
  global work
  set report $work/$item.rpt
  file delete $report
  set flagged [check_antennas -net $name -verbose -report_file $report]
  set ratio [expr {[file exists $report] ? [checker_ratio $report] : 0.0}]
  verdict $item [expr {$flagged == $expected}] \
    "$text, ratio [format %.2f $ratio], [expr {$flagged ? "flagged" : "not flagged"}]"
}

# The block's master swapped for a copy of the abstract
proc swap_block {master_name} {
  global block db
  if {![$block swapMaster [$db findMaster $master_name]]} {
    utl::error FLW 962 "u_block can't take the master $master_name"
  }
}

if {$input eq ""} {
  foreach item {antenna_input_0.9x antenna_input_1.1x antenna_input_diode antenna_input_stripped} {
    verdict $item 0 "no input of the abstract has a gate area and no diffusion area"
  }
} else {
  # The input's wire at 0.9 and 1.1 times the area that the kit's ratio of
  # 200 admits for its gate
  set gate [dict get $pin_areas $input gate]
  foreach {factor expected} {0.9 0 1.1 1} {
    set area [expr {$factor * 200 * $gate}]
    lay_case_wire $input $area
    antenna_case antenna_input_${factor}x $input $expected \
      "$input, gate [format %.4f $gate] um2, [wire_text $input $area]"
  }

  # The kit's diode beside the pin, 3 um out on the leg
  set tap [leg_point $input 3.0]
  set diode [place_on_pin antenna_diode sg13g2_antennanp A $tap]
  [$diode findITerm A] connect [$top findNet $input]
  lay_case_wire $input $area $tap
  antenna_case antenna_input_diode $input 0 "$input with sg13g2_antennanp, [wire_text $input $area]"
  odb::dbInst_destroy $diode

  # The same wire with the pin's antenna statements taken out of a copy of
  # the abstract, read as a master of its own and swapped into the block
  swap_block flinders_cov_no_gate
  lay_case_wire $input $area
  antenna_case antenna_input_stripped $input 0 "$input without its statements, [wire_text $input $area]"
  swap_block flinders_cov
  odb::dbWire_destroy [[$top findNet $input] getWire]
}

if {$output eq ""} {
  foreach item {antenna_output antenna_output_stripped} {
    verdict $item 0 "no output of the abstract has a diffusion area and no gate area"
  }
} else {
  # A block output into a chip buffer. Its wire is twice what the buffer's
  # gate admits alone, and only the block's diffusion area keeps it within
  # the rule.
  set diff [dict get $pin_areas $output diff]
  lassign [exec $python $lef_antenna pins $platform/lef/sg13g2_stdcell.lef --cell sg13g2_buf_1] - - buffer_gate
  set area [expr {2.0 * 200 * $buffer_gate}]
  set end [lay_case_wire $output $area "" end]
  set buffer [place_on_pin chip_buffer sg13g2_buf_1 A $end]
  [$buffer findITerm A] connect [$top findNet $output]
  antenna_case antenna_output $output 0 \
    "$output, diffusion [format %.4f $diff] um2, into sg13g2_buf_1, [wire_text $output $area]"

  swap_block flinders_cov_no_diff
  antenna_case antenna_output_stripped $output 1 \
    "$output without its diffusion area, into sg13g2_buf_1, [wire_text $output $area]"
  swap_block flinders_cov
}

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------

# The block's straps, from the abstract
set block_straps {}
foreach name {VDD VSS} {
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      lassign [box_list $shape] x1 y1 x2 y2
      lappend block_straps [list $name [expr {$x1 + $block_west}] [expr {$y1 + $block_south}] \
                                      [expr {$x2 + $block_west}] [expr {$y2 + $block_south}]]
    }
  }
}

proc intersection {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# Crossings of like nets, with the chip's straps where the integration
# notes put them, each across the whole block
set half_width [expr {[dbu $strap_width] / 2}]
set planned   [dict create VDD {} VSS {}]
set crossings [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set centre [expr {$block_south + [dbu [dict get $strap_first $name]]}]
  while {$centre + $half_width <= $block_north} {
    dict lappend planned $name $centre
    set strap [list $block_west [expr {$centre - $half_width}] $block_east [expr {$centre + $half_width}]]
    foreach block_strap $block_straps {
      lassign $block_strap net x1 y1 x2 y2
      if {$net eq $name && [overlap $strap [list $x1 $y1 $x2 $y2]]} {
        dict lappend crossings $name [intersection $strap [list $x1 $y1 $x2 $y2]]
      }
    }
    incr centre [dbu $strap_pitch]
  }
}

# Straps and vias laid by the grid. A via is counted on the block's strap
# that holds its centre.
set laid [dict create VDD {} VSS {}]
set vias {}
foreach name {VDD VSS} {
  foreach swire [[$top findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
          dict lappend laid $name [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
        continue
      }
      set cuts 0
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopVia2"} {
          incr cuts
        }
      }
      lappend vias [list $name [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                               [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $cuts]
    }
  }
}

foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set own_vias 0
  set own_cuts 0
  set wrong 0
  foreach via $vias {
    lassign $via net x y cuts
    if {$net ne $name} {
      continue
    }
    foreach block_strap $block_straps {
      lassign $block_strap strap_net x1 y1 x2 y2
      if {[inside $x $y [list $x1 $y1 $x2 $y2]]} {
        if {$strap_net eq $name} {
          incr own_vias
          incr own_cuts $cuts
        } else {
          incr wrong
        }
      }
    }
  }
  set served 0
  foreach crossing [dict get $crossings $name] {
    foreach via $vias {
      lassign $via net x y
      if {$net eq $name && [inside $x $y $crossing]} {
        incr served
        break
      }
    }
  }
  set count [llength [dict get $crossings $name]]
  set misplaced [llength [dict get $laid $name]]
  foreach centre [dict get $laid $name] {
    if {$centre in [dict get $planned $name]} {
      incr misplaced -1
    }
  }
  set straps_right [expr {[llength [dict get $laid $name]] == [llength [dict get $planned $name]] && $misplaced == 0}]
  set block_count [llength [lsearch -all -index 0 $block_straps $name]]
  verdict supply_$name [expr {$straps_right && $own_vias == $count && $served == $count && $wrong == 0}] \
    "[llength [dict get $laid $name]] TopMetal2 straps ([llength [dict get $planned $name]] planned, $misplaced off their line),\
 $count crossings with the block's $block_count straps, $served of them with a via,\
 $own_vias $name vias ($own_cuts TopVia2 cuts) on $name straps, $wrong on $other straps"
}
