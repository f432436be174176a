# ==============================================================================
# cts.tcl  -  SRAM clock taps, port budgets, then timing repair
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source [file dirname [info script]]/chains.tcl
source [file dirname [info script]]/drivers.tcl

# The port budgets count from the registers' mean clock arrival, which exists
# only now: read the SDC again before repair so that the repair sees them.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# The tree builder's leaf clusters are 50 um wide, but the last level of an
# H-tree can leave a leaf buffer with registers spread over a few hundred um
# of a bank channel. An sg13g2_buf_4 there gave 144 ps at typical against
# the 135 ps bar (run r46, 622 um), so leaf buffers whose pins span more than
# 150 um take sg13g2_buf_8, which keeps the edge under 100 ps up to 600 um.
set strong_leaf [[ord::get_db] findMaster sg13g2_buf_8]
set leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set box [$net getTermBBox]
  if {[to_um [expr {[$box dx] + [$box dy]}]] > 150} {
    $inst swapMaster $strong_leaf
    incr leaves
  }
}
puts "Clock leaf buffers over 150 um taken to sg13g2_buf_8: $leaves"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Clock arrival at the slow corner, midway between early and late, in s
proc slow_arrival {pin} {
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk slow]
}

proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(SRAM_TAP_BUFFER)]

# The shorter tree of release 1.3 has no buffer early enough within 1,000 um
# of bank 2's pins: the best tap there came 0.34 ns late (run r48). Taps may
# reach 1,600 um, and the buffer at the tree drives that wire as an
# sg13g2_buf_16.
set wire_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_reach 1600
set advance [expr {$::env(SRAM_CLOCK_ADVANCE) * 1e-9}]
set tolerance 0.1e-9

lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
set target [expr {[dict get $register_means slow] - $advance}]
puts [format "Registers' mean clock arrival at slow %.3f ns, SRAM target %.3f ns" \
  [expr {1e9 * [dict get $register_means slow]}] [expr {1e9 * $target}]]

# SRAM clock pins left open by clock.tcl, grouped by bank or table
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  if {[regexp {u_bank(\d)/} [$inst getName] -> bank]} {
    set group bank$bank
  } elseif {$master eq $::schedule_master} {
    set group schedule
  } else {
    set group weight
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
      dict lappend groups $group $iterm
    }
  }
}
if {![dict size $groups]} {
  utl::error FLW 912 "no open SRAM clock pin; flow/clock.tcl must run before the tree"
}

# Buffers of the ungated tree, with their output arrival and place
set candidates {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend nets $output
    set loads [llength [lsearch -all -inline -not [$output getITerms] [$inst findITerm X]]]
    set pin [get_pins -quiet [$inst getName]/X]
    if {$loads >= 8 || $pin eq ""} {
      continue
    }
    set box [$inst getBBox]
    lappend candidates [list [$inst getName] $output [slow_arrival $pin] \
      [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
puts "Tree buffers with a free output: [llength $candidates]"

# Each group hangs on two new buffers: one beside a tree buffer drives the
# wire to one beside the SRAM clock pins, which keeps their edges sharp. The
# tree buffer is the one whose arrival plus the tap's own delay comes nearest
# the target. That delay starts from an estimate and is corrected by every
# trial.
set tap_delay 0.25e-9
set wire_delay 0.25e-12
set bias 0.0

dict for {group pins} $groups {
  set cx 0.0
  set cy 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    set cx [expr {$cx + [to_um $x] / [llength $pins]}]
    set cy [expr {$cy + [to_um $y] / [llength $pins]}]
  }

  set tap [odb::dbInst_create $block $wire_master clkbuf_sram_${group}_0]
  set near [odb::dbInst_create $block $tap_master clkbuf_sram_$group]
  set wire_net [odb::dbNet_create $block clknet_sram_${group}_0]
  set tap_net [odb::dbNet_create $block clknet_sram_$group]
  $wire_net setSigType CLOCK
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $wire_net
  [$near findITerm A] connect $wire_net
  [$near findITerm X] connect $tap_net
  $near setLocation [to_dbu $cx] [to_dbu $cy]
  $near setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $tap_net
  }

  set tried {}
  set best {}
  for {set trial 0} {$trial < 6} {incr trial} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate name net arrival x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$name in $tried || $distance > $tap_reach} {
        continue
      }
      set estimate [expr {$arrival + $tap_delay + $wire_delay * $distance + $bias}]
      lappend ranked [list [expr {abs($estimate - $target)}] $name $net $x $y $estimate $arrival]
    }
    if {![llength $ranked]} {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss name net x y estimate arrival
    lappend tried $name

    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation [to_dbu $x] [to_dbu $y]
    $tap setPlacementStatus PLACED
    update_clock_timing
    set measured 0.0
    foreach pin [get_pins -of_objects [get_nets clknet_sram_$group]] {
      if {[get_property $pin direction] eq "input"} {
        set measured [expr {max($measured, [slow_arrival $pin])}]
      }
    }
    set bias [expr {$bias + $measured - $estimate}]
    puts [format "SRAM tap %-8s trial %d from %-28s %.3f ns %6.0f um, at the pins %.3f ns" $group $trial \
      $name [expr {1e9 * $arrival}] [expr {abs($x - $cx) + abs($y - $cy)}] [expr {1e9 * $measured}]]
    if {![llength $best] || abs($measured - $target) < abs([lindex $best 0] - $target)} {
      set best [list $measured $net $x $y]
    }
    if {abs($measured - $target) <= $tolerance} {
      break
    }
  }
  if {![llength $best]} {
    utl::error FLW 913 "no tree buffer within $tap_reach um of the $group SRAM clock pins"
  }

  lassign $best measured net x y
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  $tap setLocation [to_dbu $x] [to_dbu $y]
  puts [format "SRAM tap %-8s at %.3f ns, %+.3f ns from the target" $group \
    [expr {1e9 * $measured}] [expr {1e9 * ($measured - $target)}]]
  # A tap far off the target would undo the SRAMs' hold plan
  if {abs($measured - $target) > 0.25e-9} {
    utl::error FLW 914 "SRAM tap $group is more than 0.25 ns from its target"
  }
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup first, so that local chains of repair buffers can be taken out before
# hold repair and legalization. Left in, legalization spread one such chain
# of 47 buffers across the bank and cost 7 ns.
repair_timing_helper -setup
remove_local_chains
size_long_net_drivers cts
estimate_parasitics -placement
repair_timing_helper -hold

# ------------------------------------------------------------------------------
# Delay cells at SRAM inputs
# ------------------------------------------------------------------------------

# A delay cell driving an SRAM input breaks the pin's 0.595 ns slew limit.
# Where hold repair left one there, a buffer is put between them, which adds
# to the hold delay and gives the pin a sharp edge.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $buffer_master sram_input_buffer_$moved]
  set buffered [odb::dbNet_create $block sram_input_net_$moved]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Delay cells at SRAM inputs moved back by a buffer: $moved"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set direct 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        incr direct
      }
    }
  }
}
if {$direct} {
  utl::error FLW 915 "$direct SRAM input pins are still driven by a delay cell"
}

foreach corner {slow fast} {
  puts [format "%-4s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
