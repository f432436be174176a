# ==============================================================================
# power_report.tcl  -  workload power of a flow database at typical
# ==============================================================================

foreach name {POWER_ODB POWER_SDC POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL: $name is not set or not readable"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design at typical
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The flow's wire model has a slow and a fast corner, and the extracted
# typical wire capacitance lies midway between them. Both take the typical
# cells, and the report gives the mean of the two.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram/${master}_typ_1p20V_25C.lib
  }
}
read_db $::env(POWER_ODB)
source [file dirname [info script]]/../flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# The activity is the sign-off command's, from its simulation of the final
# netlist over the workload's steady state. It names the pins of that
# netlist, so a pin of this database that it does not name keeps the
# timer's default.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Looked up by name: asking the timer for a pin's activity after a change
# propagates the activities of the whole design again.
proc user_activity {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {[info exists ::so::activity($name)]} {
    return $::so::activity($name)
  }
  return {}
}

# The timer gives every clock pin the full clock rate, also behind a closed
# gate, and a tree buffer's name says little about its place in another
# tree. Every tree buffer therefore takes the activity of the gate or port
# that drives its branch, and an inverter the opposite duty.
set roots [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}

set derived 0
set missing 0
foreach root $roots {
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} {
    set object [get_ports [[lindex [$root getBTerms] 0] getName]]
  } else {
    set object [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  set source [user_activity $object]
  set name [get_full_name $object]
  if {![llength $source]} {
    puts "No activity for clock root $name"
    incr missing
    continue
  }
  set queue [list [list $root $source]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net activity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        set output [$inst findITerm X]
      }
      set next $activity
      if {$kind eq "inv"} {
        set next [list [lindex $activity 0] [expr {1.0 - [lindex $activity 1]}]]
      }
      set input_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set output_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
      sta::set_power_pin_activity $input_pin {*}$activity
      sta::set_power_pin_activity $output_pin {*}$next
      incr derived
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
}
puts "Clock tree buffers given their branch's activity: $derived"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Power by group in mW, as the mean of the two wire corners
set groups {total sequential combinational clock macro}
set powers [dict create]
foreach corner {slow fast} {
  set result [sta::design_power [sta::find_scene $corner]]
  foreach group $groups index {0 4 8 12 16} {
    dict set powers $group $corner [expr {1e3 * [lindex $result [expr {$index + 3}]]}]
  }
}
puts ""
puts "Workload power at typical (mW)"
foreach group $groups {
  set slow [dict get $powers $group slow]
  set fast [dict get $powers $group fast]
  puts [format "  %-14s %8.2f   (slow wires %.2f, fast wires %.2f)" $group [expr {($slow + $fast) / 2}] $slow $fast]
}

# Clock tree buffers by master, and the tree's area
set dbu [$block getDbUnitsPerMicron]
set tree_cells [dict create]
set tree_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    dict incr tree_cells [$master getName]
    set tree_area [expr {$tree_area + $area}]
  }
}
puts ""
puts "Clock tree cells by master"
dict for {master count} $tree_cells {
  puts [format "  %-20s %6d" $master $count]
}
puts [format "Clock tree area %.0f um2 of %.0f um2 of standard cells" $tree_area $cell_area]

# A branch without activity would be counted at the full clock rate
if {$missing} {
  puts "FAIL: $missing clock roots have no activity in $::env(POWER_ACTIVITY)"
  exit 1
}
