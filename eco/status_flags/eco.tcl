# ==============================================================================
# eco.tcl  -  saturation flags on release 1.3's routed layout
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl
source $::env(PROJECT_DIR)/flow/drivers.tcl
source $::env(ECO_TAPS)
source [file dirname [info script]]/common.tcl

read_layout $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

set block [ord::get_db_block]
set start_time [clock seconds]
set fanout_limit 8

# A net of the same signal with room for one more load, nearest to a place.
# The signal's buffer tree is searched from its root, because many of the
# flow's nets already carry the Liberty's fanout limit of 8.
proc net_with_room {net x y} {
  set root $net
  while 1 {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best NULL
  set best_distance 0
  set front [list $root]
  while {[llength $front]} {
    set following {}
    foreach candidate $front {
      if {[loads $candidate] < $::fanout_limit} {
        set distance 0
        foreach iterm [$candidate getITerms] {
          lassign [$iterm getAvgXY] found px py
          set distance [expr {max($distance, abs($px - $x) + abs($py - $y))}]
        }
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend following [[$inst findITerm X] getNet]
        }
      }
    }
    set front $following
  }
  if {$best ne "NULL"} {
    return $best
  }

  # Every net of the tree is full: the root's load nearest the place is
  # moved behind a new buffer, which then has room
  set nearest NULL
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  set split [insert_before sg13g2_buf_1 [sta_pin "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] status_eco_split]
  puts "ECO: [[$nearest getInst] getName] moved behind [$split getName] to make room on [$root getName]"
  return [[$split findITerm X] getNet]
}

# Net at the top of a clock tree: its buffers and inverters are followed up
# to a clock gate or a port
proc clock_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Nearest net of a given kind with room for a load: a clock leaf of a tree
# (of the given root only, where one is given), or a tie cell's output
proc nearest_net {pattern driver_master x y {root NULL}} {
  set best NULL
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [string map {\\ ""} [$net getName]]] || [loads $net] >= $::fanout_limit} {
      continue
    }
    if {$root ne "NULL" && [clock_root $net] ne $root} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $driver_master [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    stop "no net like $pattern with room near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  return $best
}

set new_cells {}
set new_registers {}

proc add_cell {name master x y connections} {
  set block [ord::get_db_block]
  set library_master [[ord::get_db] findMaster $master]
  if {$library_master eq "NULL"} {
    stop "no master $master"
  }
  set inst [odb::dbInst_create $block $library_master [odb_name $name]]
  foreach {pin net} $connections {
    if {[catch {$net getName}]} {
      set found [$block findNet [odb_name $net]]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $block [odb_name $net]]
      }
      set net $found
    }
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc tap {signal} {
  foreach row $::taps {
    lassign $row name net polarity
    if {$name eq $signal} {
      return [list [find_net $net] $polarity]
    }
  }
  stop "no tap $signal"
}

# A net that carries a tapped signal in the wanted polarity near a place,
# through a new inverter where the tap carries the complement
set inverters 0
proc signal_net {signal polarity x y} {
  lassign [tap $signal] net tap_polarity
  set net [net_with_room $net $x $y]
  if {$tap_polarity == $polarity} {
    return $net
  }
  set name status_eco_inv_[incr ::inverters]
  add_cell $name sg13g2_inv_1 $x $y [list A $net Y ${name}_net]
  return [find_net ${name}_net]
}

# Incremental routing starts before the first new cell, so that the global
# router sees every net that the ECO makes or changes. A net that it misses
# gets no guide and stays open.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/channels.tcl
read_guides $::env(ECO_GUIDES)
global_route -start_incremental

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# Names from the netlist of the patched RTL, so that the equivalence check
# pairs them with its registers
set synthesized [read [open $::env(ECO_SYNTH_NETLIST)]]
proc synthesized_name {rtl_name} {
  set pattern [string map {[ \\[ ] \\] . \\.} $rtl_name]
  set names [regexp -all -inline -line "^\\s*sg13g2_\\w+\\s+\\\\?(${pattern}\\\$\\S+)\\s" $::synthesized]
  if {[llength $names] != 2} {
    stop "register $rtl_name found [expr {[llength $names] / 2}] times in the patched netlist"
  }
  return [lindex $names 1]
}

# A scan flip-flop of a new register, clocked and reset like a reference
# register of its own clock, next to the place given. Its clock comes from
# the nearest leaf of the reference's tree with room for one more sink, and
# the pattern only narrows the search.
proc add_register {rtl_name reference clock_pattern x y d q} {
  set reference [register $reference]
  set clock [nearest_net $clock_pattern sg13g2_buf_* $x $y [clock_root [pin_net $reference CLK]]]
  set reset [pin_net $reference RESET_B]
  set driver [$reset getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set reset [nearest_net * sg13g2_tiehi $x $y]
  } else {
    set reset [net_with_room $reset $x $y]
  }
  set enable [net_with_room [pin_net $reference SCE] $x $y]
  set inst [add_cell [synthesized_name $rtl_name] sg13g2_sdfrbpq_1 $x $y \
    [list CLK $clock RESET_B $reset SCE $enable D $d Q $q]]
  lappend ::new_registers [list $inst $reference]
  lassign [[$clock getFirstOutput] getAvgXY] found cx cy
  puts [format "ECO: %s on %s, %.0f um from its buffer" [$inst getName] [$clock getName] \
    [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]]
  return $inst
}

proc place_of {args} {
  set sx 0
  set sy 0
  foreach name $args {
    lassign [center [register $name]] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $args]}] [expr {$sy / [llength $args]}]]
}

# A loop's limit net is read through a buffer of its own, or an inverter
# where the net carries the complement, placed at the centre of the net's
# pins. The loop net then carries one more pin and no new wire, so the loop's
# timing barely moves, and the buffer drives the wire to the OR gate.
set tap_cells 0
proc tap_cell {signal x y} {
  lassign [tap $signal] net polarity
  set net [net_with_room $net $x $y]
  set sx 0
  set sy 0
  set pins [$net getITerms]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found px py
    incr sx $px
    incr sy $py
  }
  set cx [expr {$sx / [llength $pins]}]
  set cy [expr {$sy / [llength $pins]}]
  set name status_eco_tap_[incr ::tap_cells]
  if {$polarity == 1} {
    add_cell $name sg13g2_buf_2 $cx $cy [list A $net X ${name}_net]
  } else {
    add_cell $name sg13g2_inv_2 $cx $cy [list A $net Y ${name}_net]
  }
  return [list [find_net ${name}_net] $cx $cy]
}

proc centre_of {places} {
  set sx 0
  set sy 0
  foreach place $places {
    lassign $place x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
}

# Bank event registers, beside the taps of the loop
set bank_paths {u_accumulation.u_bank0 u_accumulation.u_bank1 u_accumulation.gen_lane2.u_bank2}
set bank_events {}
for {set bank 0} {$bank < 3} {incr bank} {
  set path [lindex $bank_paths $bank]
  lassign [place_of $path/sum_real\[31\] $path/sum_imag\[31\] $path/valid\[4\]] x y
  set limits {}
  set places {}
  foreach part {real imag} {
    foreach end {high low} {
      lassign [tap_cell bank$bank.${part}_$end $x $y] net tx ty
      lappend limits $net
      lappend places [list $tx $ty]
    }
  }
  lassign [centre_of $places] x y
  set name status_eco_bank${bank}
  add_cell ${name}_limited sg13g2_or4_1 $x $y \
    [list A [lindex $limits 0] B [lindex $limits 1] C [lindex $limits 2] D [lindex $limits 3] X ${name}_limited_net]
  set valid [net_with_room [pin_net [register $path/valid\[3\]] Q] $x $y]
  add_cell ${name}_event sg13g2_and2_1 $x $y [list A ${name}_limited_net B $valid X ${name}_event_net]
  add_register $path/saturated $path/valid\[4\] *leaf*$path/bank_clk $x $y ${name}_event_net $path/saturated
  lappend bank_events $path/saturated
}

# Scaler event register, beside the taps of its overflows
set scaler u_readout.u_scaler
lassign [place_of $scaler.u_multiply_i.total_q\[47\] $scaler.u_multiply_q.total_q\[47\]] x y
lassign [tap_cell scaler.overflow_i $x $y] overflow_i ix iy
lassign [tap_cell scaler.overflow_q $x $y] overflow_q qx qy
lassign [centre_of [list [list $ix $iy] [list $qx $qy]]] x y
add_cell status_eco_scaler_limited sg13g2_or2_1 $x $y [list A $overflow_i B $overflow_q X status_eco_scaler_limited_net]
# Synthesis named the stage 8 valid register after the port it drives
set total_valid [net_with_room [pin_net [register $scaler.store_write] Q] $x $y]
add_cell status_eco_scaler_event sg13g2_and2_1 $x $y \
  [list A status_eco_scaler_limited_net B $total_valid X status_eco_scaler_event_net]
add_register $scaler.saturated $scaler.store_write *leaf*$scaler.stage_clk $x $y status_eco_scaler_event_net \
  $scaler.saturated

# Sticky flags, beside the sticky errors. The clear is the errors' own.
lassign [place_of u_control.errors\[0\] u_control.errors\[3\]] x y
set keep [signal_net control.clear 0 $x $y]
add_cell status_eco_sum_event sg13g2_or3_1 $x $y \
  [list A [lindex $bank_events 0] B [lindex $bank_events 1] C [lindex $bank_events 2] X status_eco_sum_event_net]
add_cell status_eco_sat_sum sg13g2_a21o_1 $x $y \
  [list A1 $keep A2 u_control.sat_sum B1 status_eco_sum_event_net X status_eco_sat_sum_net]
add_register u_control.sat_sum u_control.errors\[0\] clknet_leaf_*_clk_regs $x $y status_eco_sat_sum_net \
  u_control.sat_sum
set keep [net_with_room $keep $x $y]
add_cell status_eco_sat_output sg13g2_a21o_1 $x $y \
  [list A1 $keep A2 u_control.sat_output B1 $scaler.saturated X status_eco_sat_output_net]
add_register u_control.sat_output u_control.errors\[0\] clknet_leaf_*_clk_regs $x $y status_eco_sat_output_net \
  u_control.sat_output

# Status holding and copy registers, bits 43 and 44
lassign [place_of u_control.status_hold\[41\] u_control.status_hold\[40\]] hold_x hold_y
lassign [place_of u_ring.status_copy\[41\] u_ring.status_copy\[40\]] copy_x copy_y
foreach bit {43 44} flag {u_control.sat_output u_control.sat_sum} {
  set load [signal_net control.status_load 1 $hold_x $hold_y]
  add_cell status_eco_hold$bit sg13g2_mux2_1 $hold_x $hold_y \
    [list A0 status_hold\[$bit\] A1 $flag S $load X status_eco_hold${bit}_net]
  add_register u_control.status_hold\[$bit\] u_control.status_hold\[41\] "*leaf_u_control.status_clk" \
    $hold_x $hold_y status_eco_hold${bit}_net status_hold\[$bit\]

  set load [signal_net control.copy_load 1 $copy_x $copy_y]
  add_cell status_eco_copy$bit sg13g2_mux2_1 $copy_x $copy_y \
    [list A0 u_ring.capture\[$bit\] A1 status_hold\[$bit\] S $load X status_eco_copy${bit}_net]
  add_register u_ring.status_copy\[$bit\] u_ring.status_copy\[41\] clknet_leaf_*_ring_clk_regs \
    $copy_x $copy_y status_eco_copy${bit}_net u_ring.capture\[$bit\]

  # The ring's capture of the bit, until now a constant zero: the old next
  # state is zero during a capture, so the copy is ORed in under capture
  set ring [register u_ring.ring\[$bit\]]
  set next [pin_net $ring D]
  lassign [center $ring] x y
  set capture [signal_net control.capture 1 $x $y]
  [$ring findITerm D] disconnect
  add_cell status_eco_ring$bit sg13g2_a21o_1 $x $y \
    [list A1 $capture A2 u_ring.capture\[$bit\] B1 $next X status_eco_ring${bit}_net]
  [$ring findITerm D] connect [find_net status_eco_ring${bit}_net]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new register goes into a chain of its own clock just ahead of the
# nearest register on its own clock leaf, or of its clock where the leaf has
# none, which leaves every chain's ends as they were. On one leaf the new
# shift links see no skew, so they need no hold cells. Chain 7 holds the
# ring clock's registers.
proc ring_domain {net} {
  return [expr {[string match *ring_clk* [$net getName]] || [string match *u_ring.* [$net getName]]}]
}

set scan_links {}
foreach item $new_registers {
  lassign $item inst reference
  lassign [center $inst] x y
  set clock [pin_net $inst CLK]
  set domain [ring_domain $clock]
  set best NULL
  set best_distance 0
  set best_leaf 0
  foreach candidate [$block getInsts] {
    if {![string match sg13g2_sdf* [[$candidate getMaster] getName]] || [lsearch -exact $new_cells $candidate] >= 0} {
      continue
    }
    if {[[$candidate findITerm SCD] getNet] eq "NULL" || [ring_domain [pin_net $candidate CLK]] != $domain} {
      continue
    }
    set leaf [expr {[pin_net $candidate CLK] eq $clock}]
    lassign [center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $leaf > $best_leaf || ($leaf == $best_leaf && $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  lappend scan_links [list $inst $best]
  set chain_net [pin_net $best SCD]
  [$best findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_net
  [$best findITerm SCD] connect [pin_net $inst Q]
  puts [format "ECO: %s scanned ahead of %s, %.0f um away, %s" [$inst getName] [$best getName] \
    [ord::dbu_to_microns $best_distance] [expr {$best_leaf ? "same leaf" : "other leaf"}]]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

legalize_new

# Repeaters on the wires from the banks and the scaler to the flags, one
# sg13g2_buf_4 every 600 um along the driver-to-load line
set repeater_spacing [ord::microns_to_dbu 600]
set repeaters 0
foreach inst $new_cells {
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  set net [$output getNet]
  lassign [$output getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found lx ly
    set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
    set count [expr {$length / $repeater_spacing}]
    set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    for {set k $count} {$k >= 1} {incr k -1} {
      set fraction [expr {double($k) / ($count + 1)}]
      set x [ord::dbu_to_microns [expr {round($dx + ($lx - $dx) * $fraction)}]]
      set y [ord::dbu_to_microns [expr {round($dy + ($ly - $dy) * $fraction)}]]
      incr repeaters
      set repeater [insert_before sg13g2_buf_4 $load $x $y status_eco_repeater]
      set load [sta_pin "[$repeater getName]/A"]
    }
  }
}
puts "ECO: $repeaters repeaters on long wires"
legalize_new

# The drive rule of the flow, on the new cells alone
set resized 0
foreach inst $new_cells {
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  if {$output eq "" || ![sized_driver $output]} {
    continue
  }
  set master [$inst getMaster]
  set need [drive_needed [net_length [$output getNet]] $master]
  regexp {_(\d+)$} [$master getName] -> drive
  foreach pair [drive_twins $master] {
    lassign $pair size twin
    if {$drive < $need && $size > $drive} {
      $inst swapMaster $twin
      set drive $size
      incr resized
    }
  }
}
puts "ECO: $resized new cells sized for their wires"
legalize_new

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

route_new $new_cells

# ------------------------------------------------------------------------------
# Hand-over to the next steps
# ------------------------------------------------------------------------------

# The routed database goes to report.tcl, which extracts it, and then to
# finish.tcl. Extraction reorders the wires of every net into a form that
# the detailed router rejects (DRT-1010), so nothing is routed after it in
# one session.
proc write_list {file items} {
  set channel [open $file w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

write_list $::env(ECO_WORK)/new_cells.txt [lmap inst $new_cells { $inst getName }]
write_list $::env(ECO_WORK)/new_registers.txt [lmap item $new_registers { [lindex $item 0] getName }]

# Inputs whose hold the ECO made: the new registers' data and scan inputs,
# the scan inputs that now follow a new register, and the ring bits' next
# state
set hold_pins {}
foreach item $new_registers {
  set name [[lindex $item 0] getName]
  lappend hold_pins $name/D $name/SCD
}
foreach link $scan_links {
  lappend hold_pins "[[lindex $link 1] getName]/SCD"
}
foreach bit {43 44} {
  lappend hold_pins "[[register u_ring.ring\[$bit\]] getName]/D"
}
write_list $::env(ECO_WORK)/hold_pins.txt [lsort -unique $hold_pins]

write_guides $::env(ECO_WORK)/status.guide
write_db $::env(ECO_WORK)/status_routed.odb
puts [format "ECO: cells and routing took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
