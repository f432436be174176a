# ==============================================================================
# lanes.tcl  -  product lanes beside their banks
# ==============================================================================

# Left to the placer, a lane's first product stage followed its element
# registers into the west half and its second stage followed the bank, so
# the adder between them crossed up to 900 um (run r46). Each lane, with its
# two element registers, is held in an inclusive region at the west mouth of
# its bank's channel, so that the long wire falls on the element select,
# the shallowest logic of the chain. Other cells may share the region.
set lane_side $::env(LANE_REGION)
set halo $::env(MACRO_HALO)

foreach bank {0 1 2} {
  set im [[bank_macro $bank im] getBBox]
  set re [[bank_macro $bank re] getBBox]
  set channel_y [expr {([$im yMax] + [$re yMin]) / 2}]
  set x1 [expr {[$im xMin] - [to_dbu $halo]}]
  set x0 [expr {$x1 - [to_dbu $lane_side]}]
  set y0 [expr {$channel_y - [to_dbu [expr {$lane_side / 2.0}]]}]
  set y1 [expr {$channel_y + [to_dbu [expr {$lane_side / 2.0}]]}]

  set region [odb::dbRegion_create $block lane$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region lane$bank]

  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "u_lane${bank}\\." $name]
        || ([regexp {u_buffer\.element_[ab]\\?\[(\d+)\\?\]} $name -> bit] && $bit / 24 == $bank)} {
      $group addInst $inst
      incr members
    }
  }
  if {$members < 200} {
    utl::error FLW 916 "lane $bank region holds $members registers, fewer than a lane has"
  }
  puts [format "Lane %d: %d registers in %.1f %.1f %.1f %.1f" $bank $members \
    [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}
