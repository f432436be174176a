# ==============================================================================
# floorplan.tcl  -  outline check, macros, halos and pins
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1

set bank_width      [to_um [[[ord::get_db] findMaster $::bank_master] getWidth]]
set bank_height     [to_um [[[ord::get_db] findMaster $::bank_master] getHeight]]
set schedule_width  [to_um [[[ord::get_db] findMaster $::schedule_master] getWidth]]
set schedule_height [to_um [[[ord::get_db] findMaster $::schedule_master] getHeight]]
set weight_width    [to_um [[[ord::get_db] findMaster $::weight_master] getWidth]]

# ------------------------------------------------------------------------------
# Outline check
# ------------------------------------------------------------------------------

# Bank sandwich: real macro, logic channel, imaginary macro
set channel         120.0
set sandwich_height [expr {2 * $bank_height + $channel}]
set column_height   [expr {3 * $sandwich_height}]

# The strip above the column carries the matrix tag pins' logic, and the
# south row must leave a gap for logic between the tables and the column.
set min_north_strip 100.0
set min_south_gap   100.0

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set north_strip [expr {$core_height - $column_height}]
set south_gap   [expr {$core_width - $schedule_width - $weight_width - $bank_width}]

puts [format "Outline: core %.2f x %.2f um, bank column %.2f um, north strip %.2f um, south gap %.2f um" \
  $core_width $core_height $column_height $north_strip $south_gap]
if {$north_strip < $min_north_strip} {
  utl::error FLW 910 [format "core height %.2f um leaves %.2f um above the bank column, below %.0f" \
    $core_height $north_strip $min_north_strip]
}
if {$south_gap < $min_south_gap} {
  utl::error FLW 911 [format "core width %.2f um leaves %.2f um between the tables and the column, below %.0f" \
    $core_width $south_gap $min_south_gap]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro has its pins on the south edge of its LEF, so R0 faces them
# down and MX faces them up.
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-48s %-2s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# Bank column on the east edge, bank 2 at the south edge and bank 0 on top
set column_x [expr {$core_x1 - $bank_width}]
foreach bank {0 1 2} {
  set base [expr {$core_y0 + (2 - $bank) * $sandwich_height}]
  put_macro [bank_macro $bank im] $column_x $base MX
  put_macro [bank_macro $bank re] $column_x [expr {$base + $bank_height + $channel}] R0
}

# Schedule table at the south-west corner, weight-count table east of it,
# both with pins north
set schedule [macro_matching $::schedule_master {sched}]
set weight   [macro_matching $::weight_master {weight}]
put_macro $schedule $core_x0 $core_y0 MX
put_macro $weight [expr {$core_x0 + $schedule_width}] $core_y0 MX

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

set halo $::env(MACRO_HALO)
foreach master [list $::bank_master $::schedule_master $::weight_master] {
  foreach inst [macros_of $master] {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - [to_dbu $halo], [to_dbu $core_x0])}]
    set y0 [expr {max([$box yMin] - [to_dbu $halo], [to_dbu $core_y0])}]
    set x1 [expr {min([$box xMax] + [to_dbu $halo], [to_dbu $core_x1])}]
    set y1 [expr {min([$box yMax] + [to_dbu $halo], [to_dbu $core_y1])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# North edge, west to east, least significant bit west
set north [list snap_valid snap_ready snap_first {*}[bits snap_ctx 0 3]]
for {set group 0} {$group < 6} {incr group} {
  set low [expr {16 * $group}]
  lappend north {*}[bits snap_data $low [expr {$low + 15}]] {*}[bits mat_data $low [expr {$low + 15}]]
}
lappend north {*}[bits mat_data 96 127] mat_valid mat_ready
lappend north {*}[bits mat_row 0 5] {*}[bits mat_colgrp 0 3] {*}[bits mat_ctx 0 3] {*}[bits mat_mask 0 3]

# West edge, north to south: ring, core clock and reset, test and scan
set west_groups [list \
  {ring_clk ring_rst_n ring_capture ring_shift ring_update ring_si ring_so} \
  {clk rst_n} \
  [list test_mode scan_en]]
for {set chain 0} {$chain < 8} {incr chain} {
  lset west_groups 2 [concat [lindex $west_groups 2] "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# North pins on Metal2 tracks, spread evenly over the core's width
set north_pitch [expr {floor(($core_width - 40.0) / ([llength $north] - 1) / 0.48) * 0.48}]
set north_x [expr {round(($core_x0 + $core_x1 - $north_pitch * ([llength $north] - 1)) / 2 / 0.48) * 0.48}]
foreach name $north {
  place_pin -pin_name $name -layer Metal2 -location [list $north_x $die_y1] -pin_size {0.20 1.00} \
    -force_to_die_boundary
  set north_x [expr {$north_x + $north_pitch}]
}

# West pins on Metal3 tracks, grouped around the core's middle
set west_pitch 8.40
set west_gap   50.40
set west_count 0
foreach group $west_groups {
  incr west_count [llength $group]
}
set west_span [expr {$west_pitch * ($west_count - [llength $west_groups]) + $west_gap * ([llength $west_groups] - 1)}]
set west_y [expr {round(($core_y0 + $core_y1 + $west_span) / 2 / 0.42) * 0.42}]
foreach group $west_groups {
  foreach name $group {
    place_pin -pin_name $name -layer Metal3 -location [list $die_x0 $west_y] -pin_size {1.00 0.20} \
      -force_to_die_boundary
    set west_y [expr {$west_y - $west_pitch}]
  }
  set west_y [expr {$west_y + $west_pitch - $west_gap}]
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else { continue }
}]
if {[llength $unplaced]} {
  utl::error FLW 912 "ports without a place in the floorplan: $unplaced"
}
