# ==============================================================================
# lanes.tcl  -  product lanes beside their banks
# ==============================================================================

# Left to the placer, a lane's first product stage follows its element
# registers into the west half and its second stage follows the bank, so the
# adder between them crosses up to 900 um (run r46). Each lane's registers,
# with its two element registers, are moved into a box at the west mouth of
# its bank's channel, keeping their order from global placement, and held
# there while the placement is redone around them. The long wire then falls
# on the element select, the shallowest logic of the chain. An inclusive
# region for the same registers made the placer diverge (GPL-0307, run p03).
source $::env(FLOW_SETUP_TCL)

set lane_side $::env(LANE_REGION)
set halo $::env(MACRO_HALO)
set block [ord::get_db_block]

set anchored {}
foreach bank {0 1 2} {
  set im [[bank_macro $bank im] getBBox]
  set re [[bank_macro $bank re] getBBox]
  set channel_y [expr {([$im yMax] + [$re yMin]) / 2}]
  set x1 [expr {[$im xMin] - [to_dbu $halo]}]
  set x0 [expr {$x1 - [to_dbu $lane_side]}]
  set y0 [expr {$channel_y - [to_dbu [expr {$lane_side / 2.0}]]}]
  set y1 [expr {$channel_y + [to_dbu [expr {$lane_side / 2.0}]]}]

  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "u_lane${bank}\\." $name]
        || ([regexp {u_buffer\.element_[ab]\\?\[(\d+)\\?\]} $name -> bit] && $bit / 24 == $bank)} {
      lappend members $inst
    }
  }
  if {[llength $members] < 200} {
    utl::error FLW 916 "lane $bank has [llength $members] registers, fewer than a lane holds"
  }

  # The registers' box from global placement, scaled into the lane's box
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set gx0 [tcl::mathfunc::min {*}$xs]
  set gy0 [tcl::mathfunc::min {*}$ys]
  set gw [expr {max([tcl::mathfunc::max {*}$xs] - $gx0, 1)}]
  set gh [expr {max([tcl::mathfunc::max {*}$ys] - $gy0, 1)}]
  set usable_w [expr {$x1 - $x0 - [to_dbu 20]}]
  set usable_h [expr {$y1 - $y0 - [to_dbu 5]}]
  foreach inst $members x $xs y $ys {
    set nx [expr {$x0 + round(double($x - $gx0) / $gw * $usable_w)}]
    set ny [expr {$y0 + round(double($y - $gy0) / $gh * $usable_h)}]
    $inst setLocation $nx $ny
    $inst setPlacementStatus FIRM
    lappend anchored $inst
  }
  puts [format "Lane %d: %d registers moved into %.1f %.1f %.1f %.1f" $bank [llength $members] \
    [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}

# The placement is redone from the present places, as the stage made it,
# with the lanes' registers fixed
global_placement -skip_initial_place -routability_driven -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
