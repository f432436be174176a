# ==============================================================================
# clock_report.tcl  -  insertion delay, skew and delay cells of the tree
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

foreach name {CLOCK_ODB CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL: $name is not set or not readable"
    exit 1
  }
}
read_layout $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

# A placed database without a tree would give near-zero arrivals
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers == 0} {
  puts "FAIL: no clock tree buffer in $::env(CLOCK_ODB)"
  exit 1
}

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------

# Registers at the data ports; clocks, resets and mode pins are left out
set quiet_ports {clk ring_clk rst_n ring_rst_n test_mode scan_en}
set inputs {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ni $quiet_ports} {
    lappend inputs $port
  }
}
set port_cells {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![get_property $start is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
  }
}

# Groups of a sink: all registers or SRAMs, its unit, and the special sets
proc sink_groups {cell_name master macros port_cells} {
  if {$master in $macros} {
    if {[regexp {u_bank(\d)/} $cell_name -> bank]} {
      return [list "SRAM all" "SRAM bank $bank"]
    }
    return [list "SRAM all" "SRAM tables"]
  }
  set groups [list "reg all"]
  if {[regexp {u_bank(\d)/(\w+)} $cell_name -> bank register]} {
    lappend groups "reg bank $bank"
    if {[regexp {^(source|sum_real|sum_imag|late[12]_real|late[12]_imag)$} $register]} {
      lappend groups "reg bank loop"
    }
  } elseif {[regexp {^(u_[a-z_0-9]+)} $cell_name -> unit]} {
    lappend groups "reg $unit"
  } else {
    lappend groups "reg top"
  }
  if {[dict exists $port_cells $cell_name]} {
    lappend groups "reg port"
  }
  return $groups
}

# Latency of every sink, middle of early and late, by clock and corner
set macros [::clock_arrival::macros]
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set cell [$pin instance]
    set names [sink_groups [sta::get_full_name $cell] [[$cell cell] name] $macros $port_cells]
    dict for {corner time} $corners {
      foreach name $names {
        dict lappend groups [list $clock $corner $name] $time
      }
    }
  }
}
if {![dict size $groups]} {
  puts "FAIL: no clock sink found"
  exit 1
}
foreach corner {slow fast} {
  foreach name {"reg all" "SRAM all"} {
    if {![dict exists $groups [list core_clk $corner $name]]} {
      puts "FAIL: core_clk reaches no sink of group '$name' at $corner"
      exit 1
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts "==== clock arrival at the sinks, ns (placement parasitics)"
puts [format "%-9s %-6s %-16s %6s %8s %8s %8s %8s %8s" clock corner group sinks min mean max skew "to regs"]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key clock corner name
  set values [dict get $groups $key]
  set low  [expr {1e9 * [tcl::mathfunc::min {*}$values]}]
  set high [expr {1e9 * [tcl::mathfunc::max {*}$values]}]
  set average [expr {1e9 * [mean $values]}]
  set registers [expr {1e9 * [mean [dict get $groups [list $clock $corner "reg all"]]]}]
  puts [format "%-9s %-6s %-16s %6d %8.3f %8.3f %8.3f %8.3f %+8.3f" $clock $corner $name [llength $values] \
    $low $average $high [expr {$high - $low}] [expr {$average - $registers}]]
}

# Delay cells by what they drive. A cell counts toward an SRAM input also
# when it reaches the pin only through further delay cells or buffers.
proc drives_sram {inst depth} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set found none
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      return direct
    }
    if {$depth < 12 && [regexp {^sg13g2_(dlygate|buf_)} [[$load getMaster] getName]]
        && [drives_sram $load [expr {$depth + 1}]] ne "none"} {
      set found chain
    }
  }
  return $found
}

set delay_cells [dict create direct 0 chain 0 none 0]
set sram_pins 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    dict incr delay_cells [drives_sram $inst 0]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    if {[string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      incr sram_pins
    }
  }
}

puts "==== delay cells"
puts [format "%-40s %6d" "driving an SRAM input pin" [dict get $delay_cells direct]]
puts [format "%-40s %6d" "SRAM input pins driven by one" $sram_pins]
puts [format "%-40s %6d" "in a chain to an SRAM input pin" [dict get $delay_cells chain]]
puts [format "%-40s %6d" "elsewhere" [dict get $delay_cells none]]
puts [format "%-40s %6d" "all" [tcl::mathop::+ {*}[dict values $delay_cells]]]

# Tree cells by level from the clock port, a clock gate counting as a level
puts "==== clock tree cells by level and master"
set levels [dict create]
foreach port {clk ring_clk} {
  set queue [list [list [[$block findBTerm $port] getNet] 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf_\d+|inv_\d+|slgcp_\d+)$} $master]} {
        continue
      }
      if {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict incr levels "$port [format %02d $level] $master"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
}
puts [format "%-9s %5s %-16s %6s" clock level master cells]
foreach key [lsort -dictionary [dict keys $levels]] {
  lassign $key port level master
  puts [format "%-9s %5d %-16s %6d" $port [scan $level %d] $master [dict get $levels $key]]
}

puts "==== clock skew report"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# A delay cell at an SRAM input breaks the pin's slew limit
if {$sram_pins} {
  puts "FAIL: $sram_pins SRAM input pins are driven by a delay cell"
  exit 1
}
