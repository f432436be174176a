# ==============================================================================
# eco.tcl  -  last timing repair on the routed database
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl

read_layout $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# The sign-off command's own parasitics of the routed database, so that the
# repair sees the slack that it judges. The ORFS extraction read the bank loop
# 0.6 ns better than the command did (run r18).
proc read_signoff_parasitics {folder} {
  read_spef -corner slow $folder/slow_1p08V_125C.spef
  read_spef -corner fast $folder/fast_1p32V_m40C.spef
}

source [file dirname [info script]]/eco_route.tcl

read_signoff_parasitics $::env(ECO_PARASITICS)
report_slack before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/channels.tcl
read_guides $::env(ECO_GUIDES)

set block [ord::get_db_block]
set before [snapshot]

global_route -start_incremental

# Nets named as an instance lose their parasitics in the sign-off extraction,
# and the sign-off netlist declares a wire and a cell of one name, which its
# readers refuse (the scan output buffers' nets in runs r40 and r41)
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from instances"

# The tree builder can give the root of a small gated tree up to 16 loads,
# over the kit's fanout limit of 8 (two raw-buffer read trees in run r49,
# 39 trees with repeaters 300 um apart in run r47). The loads of such a net
# are split, in order along the longer side of their box, into groups of at
# most 8, each behind a new buffer of the driver's own size at the group's
# centre, so the driver keeps a few loads and every load gains one level.
set fanout_limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set places {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend places [list $iterm $x $y]
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set places [lsort -integer -index $axis $places]
  set groups [expr {([llength $places] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $places] + $groups - 1) / $groups}]
  set master [[$driver getInst] getMaster]
  for {set first 0} {$first < [llength $places]} {incr first $size} {
    set group [lrange $places $first [expr {$first + $size - 1}]]
    set name clock_split_[incr split]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set sx 0
    set sy 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sx $x
      incr sy $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "ECO: $split buffers split clock nets over $fanout_limit loads"

# A register hung straight on a trunk net of the tree, far from its driver,
# sees that net's slew at its far end (162 ps at typical 720 um away in run
# r41, over the 150 ps limit), so it gets a clock buffer of its own beside it.
# Beyond 400 um there were three such registers in r41, and 62 nearer.
set clock_buffer [lindex [get_lib_cells */sg13g2_buf_16] 0]
set hung 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_*df* [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match sg13g2_buf* [$master getName]]} {
      incr buffers
    }
  }
  set driver [$net getFirstOutput]
  if {$buffers < 2 || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) < [ord::microns_to_dbu 400]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "clock_leaf_[incr hung]" -net_name "clock_leaf_net_$hung"
  }
}
puts "ECO: $hung registers on trunk nets given a clock buffer"

# An SRAM output drives its load alone, so sizing cannot help a read-data pin
# over its 64 fF limit (two pins at 66.6 fF in run r42). A buffer beside the
# pin takes the load of every pin over 58 fF on the sign-off parasitics.
set read_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set net [get_nets -of_objects $pin]
    if {[sta::Net_capacitance $net [sta::find_scene slow] max] < 58e-15} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $read_buffer -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "read_buffer_[incr buffered]" -net_name "read_net_$buffered"
  }
}
puts "ECO: $buffered SRAM outputs over 58 fF given a buffer"

# Drive by net length, as at every stage, by sizing alone
source [file dirname [info script]]/drivers.tcl
size_long_net_drivers eco 0

# Setup by sizing and pin swaps only: with buffering, repair stopped on the
# routed database, unable to build a net's tree from its global routes
# (RSZ-0074, run r11). Hold by delay cells, as in the flow. The setup margin
# covers the new routes of the resized cells' nets and the release's own
# margin: repaired to +0.342 ns, r46 read +0.166 ns at sign-off, so the
# 0.364 ns goal of release 1.3 takes a margin of 0.6 ns.
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.6 -hold_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -verbose

legalize_and_route $before

# ------------------------------------------------------------------------------
# Second hold round, on the routed database
# ------------------------------------------------------------------------------

# The first round times its new cells' nets without parasitics (EST-0027),
# so a clock buffer that it hangs on a trunk net is timed without the wire in
# front of it. In run r49 the register behind such a buffer was clocked 0.13 ns
# later at fast once routed, and a hold path into it, repaired to +0.058 ns,
# read +0.004 ns on the ECO's extraction and +0.012 ns at sign-off, under
# the 0.030 ns goal. The second round repairs hold on the extraction of the
# routed result, with the setup goal of 0.364 ns kept as setup margin.
extract_routed $::env(ECO_WORK)/eco_round1.spef
report_slack round1
set before [snapshot]
global_route -start_incremental
repair_timing -hold -setup_margin 0.4 -hold_margin 0.05 -repair_tns 100 -verbose
legalize_and_route $before

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)

extract_routed $::env(ECO_WORK)/eco_out.spef
report_slack after
