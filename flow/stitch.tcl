# ==============================================================================
# stitch.tcl  -  scan chains stitched by location
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

set block [ord::get_db_block]

# Clock port behind a register's clock pin, through gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Registers by clock domain
set scan_enable [[$block findBTerm scan_en] getNet]
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 930 "[$inst getName] is clocked from '$port', not clk or ring_clk"
  }
  dict lappend domains $port $inst
  [$inst findITerm SCE] connect $scan_enable
}

# Location order of a set of cells: columns (20 um unless given), walked in
# the given direction, alternately upward and downward, so that each step is
# short.
proc serpentine {insts direction {width 20}} {
  set column_width [to_dbu $width]
  set columns [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $inst]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 0 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    foreach item $column {
      lappend order [lindex $item 1]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

# A chain runs east along the upper half of its stripe and back west along the
# lower half, so that both of its ends lie at the west edge with the scan pins.
proc chain_order {insts} {
  set sorted [lsort -command by_y $insts]
  set half [expr {[llength $sorted] / 2}]
  set lower [lrange $sorted 0 [expr {$half - 1}]]
  set upper [lrange $sorted $half end]
  return [concat [serpentine $upper east] [serpentine $lower west]]
}

# First stages of the synchronizers; none may end a chain, where its output
# would leave the block as a scan output.
proc first_stage {inst} {
  return [regexp {(^|\.)(u_\w*sync\w*|u_\w*reset\w*)\.(gen_\w+\.)?stage1\M} [$inst getName]]
}

# A register whose reset pin is tied has no reset, so its output is unknown
# until the first load. A chain ends on a register with a reset, so that
# scan_out is known in function mode from the reset on.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return 1
}

proc end_candidate {inst} {
  return [expr {[has_reset $inst] && ![first_stage $inst]}]
}

# Core registers in seven horizontal stripes of equal count, ring registers
# in one chain
set core_regs [lsort -command by_y [dict get $domains clk]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set count [llength $core_regs]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_regs $first $last]]
}
lappend chains [chain_order [dict get $domains ring_clk]]

# Chain ends. In function mode scan_out shows a chain's last register, so
# that register must be known from the reset on. A register with a reset can
# still load unknown data at its first edge (a datapath stage did in run r16),
# so each core chain ends on a bit of the status counters, which count only
# known events. The nearest free bit is moved there from whichever core chain
# holds it. The ring chain ends on its own last register with a reset.
proc end_register {inst} {
  return [regexp {^u_control\.(snapshots|matrices)\\?\[} [$inst getName]]
}

set taken {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set order [lindex $chains $chain]
  lassign [[lindex $order end] getLocation] x0 y0
  set best {}
  set best_distance -1
  for {set other 0} {$other < $core_chains} {incr other} {
    set other_order [lindex $chains $other]
    for {set index 0} {$index < [llength $other_order]} {incr index} {
      set inst [lindex $other_order $index]
      if {![end_register $inst] || [$inst getName] in $taken} {
        continue
      }
      lassign [$inst getLocation] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $other $index]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "no status counter bit left to end scan chain $chain"
  }
  lassign $best other index
  set inst [lindex $chains $other $index]
  lset chains $other [lreplace [lindex $chains $other] $index $index]
  lset chains $chain [concat [lindex $chains $chain] [list $inst]]
  lappend taken [$inst getName]
  puts "Scan chain $chain ends on [$inst getName] from chain $other"
}

set ring_chain [lindex $chains $core_chains]
set found -1
for {set index [expr {[llength $ring_chain] - 1}]} {$index >= 0} {incr index -1} {
  if {[end_candidate [lindex $ring_chain $index]]} {
    set found $index
    break
  }
}
if {$found < 0} {
  utl::error FLW 933 "no register with a reset to end the ring chain"
}
set inst [lindex $ring_chain $found]
lset chains $core_chains [concat [lreplace $ring_chain $found $found] [list $inst]]

# Stitching
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set chain 0
foreach order $chains {

  # The flow buffers the ports before stitching, when scan_in had no load,
  # so its buffer is added here and placed at the pin (run r41)
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_net_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm X] connect $net
  [[lindex $order 0] findITerm SCD] connect $net
  set pin [lindex [$port getBPins] 0]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  $buffer setLocation [[$block getCoreArea] xMin] [expr {$pin_y - [$port_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    [[lindex $order $index] findITerm SCD] connect [[$previous findITerm Q] getNet]
  }

  # The RTL ties the scan output low. The port leaves the tie for a buffer
  # beside it, driven by the chain's end. It joins the buffer's net before
  # the tie's net may go, because destroying a net also removes its ports
  # (run r23).
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set tie [$old_net getFirstOutput]
  if {$tie eq "NULL" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
    utl::error FLW 931 "scan_out\[$chain\] is not driven by a tie cell"
  }
  # A net named as an instance loses its parasitics in the sign-off
  # extraction, whose node names then read as that instance's pins (run r40)
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect [[[lindex $order end] findITerm Q] getNet]
  set pin [lindex [$port getBPins] 0]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  $buffer setLocation [[$block getCoreArea] xMin] [expr {$pin_y - [$port_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  if {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set tie [$tie getInst]
    odb::dbNet_destroy $old_net
    odb::dbInst_destroy $tie
  }

  puts "Scan chain $chain: [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Function mode holds scan_en by case analysis, so neither the port buffers nor
# repair_design touch its net, and 11,000 loads on one wire break every slew
# limit. It gets a tree of its own: loads are grouped by eight in location
# order, each group behind a buffer at its centre, level by level.
set core_area [expr {[to_dbu 2000] * [to_dbu 1500]}]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads $iterm
}
set level 0
set made 0
while {[llength $loads] > 8} {
  incr level
  set master [[ord::get_db] findMaster [expr {$level == 1 ? "sg13g2_buf_2" : ($level == 2 ? "sg13g2_buf_4" : "sg13g2_buf_8")}]]

  # Columns about as wide as a group's share of the core
  set width [expr {max(20.0, sqrt(double($core_area) * 8 / [llength $loads]) / [to_dbu 1])}]
  set by_cell [dict create]
  set cells {}
  foreach iterm $loads {
    set cell [$iterm getInst]
    dict set by_cell [$cell getName] $iterm
    lappend cells $cell
  }
  set ordered [serpentine $cells east $width]

  set parents {}
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach cell $group {
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$made"]
    set net [odb::dbNet_create $block "scan_enable_$made"]
    incr made
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach cell $group {
      set iterm [dict get $by_cell [$cell getName]]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    lappend parents [$buffer findITerm A]
  }
  set loads $parents
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
global_connect
puts "Scan enable tree: $made buffers in $level levels"
