# ==============================================================================
# check_constraints.tcl  -  constraints, macros and supplies on a layout
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

set failures 0
proc result {passed name message} {
  if {$passed} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr ::failures
  }
}

read_layout $::env(CHECK_ODB)
set block [ord::get_db_block]
set mode  $::env(CHECK_MODE)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set problems [read_sdc_strictly $::env(CHECK_SDC)]
result [expr {![llength $problems]}] "$mode/sdc-read" \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[file tail $::env(CHECK_SDC)] read without a warning"}]

estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup [string trim [utl::teeStringEnd]]
result [expr {$setup eq ""}] "$mode/check-setup" \
  [expr {$setup eq "" ? "no unclocked register, loop or clock conflict" : [string range $setup 0 400]}]

# Until the chains are stitched, the scan inputs of the flip-flops are tied
# off and have no timing. They are left out then, and only then.
set config [read [open [file dirname [info script]]/../flow/config.mk]]
set stitched [expr {[regexp -line {^\s*export\s+SCAN_STITCHED\s*=\s*1\s*$} $config]}]
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoints [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} [utl::teeStringEnd]]
set unstitched 0
set unconstrained {}
set bounded {}
foreach {line pin} $endpoints {
  if {!$stitched && [regexp {/SC[DE]$} $pin]
      && [regexp {^sg13g2_sdf} [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
    incr unstitched
  } elseif {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
    # check_setup also lists a data pin that only set_max_delay bounds, such
    # as a synchronizer's first stage behind an asynchronous input
    lappend bounded $pin
  } else {
    lappend unconstrained $pin
  }
}
if {[llength $bounded]} {
  puts "NOTE $mode/bounded-endpoints: [llength $bounded] data pins bounded only by set_max_delay: [lrange $bounded 0 4]"
}
if {$unstitched} {
  puts "NOTE $mode/unstitched-scan: $unstitched scan data and enable pins not yet stitched, left out"
}
result [expr {![llength $unconstrained]}] "$mode/unconstrained-endpoints" \
  [expr {[llength $unconstrained] ? "[llength $unconstrained] endpoints, e.g. [lrange $unconstrained 0 4]" : "every endpoint is constrained"}]

# Every port has a budget, except the asynchronous resets, which are bounded
# by set_max_delay in func mode, and the ports held by case analysis there
set exempt [dict create func {rst_n ring_rst_n test_mode} shift {}]
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set listed [regexp -all -inline -line {^\s+(\S+)\s*$} [utl::teeStringEnd]]
set unbudgeted {}
foreach {line port} $listed {
  if {$port ni [dict get $exempt $mode] && [get_ports -quiet $port] ne ""} {
    lappend unbudgeted $port
  }
}
result [expr {![llength $unbudgeted]}] "$mode/port-delays" \
  [expr {[llength $unbudgeted] ? "without a delay: [lrange $unbudgeted 0 9]" : "every port has its delay"}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die  [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] off the [expr {double($grid) / [$block getDbUnitsPerMicron]}] um grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "[$inst getName] rotated [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > [$inst getName] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result [expr {[llength $macros] == 8 && ![llength $illegal]}] macro-placement \
  [expr {[llength $illegal] ? [join $illegal "; "] : "[llength $macros] macros fixed, on grid, inside the die, apart"}]

if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  set overlaps [catch {check_placement -verbose} message]
  result [expr {!$overlaps}] cell-placement [expr {$overlaps ? $message : "check_placement is clean"}]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set loose {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $loose]}] macro-supply-pins \
  [expr {[llength $loose] ? "not on their supply: [join [lrange $loose 0 9] { }]" : "every macro supply pin on VDD or VSS"}]

# Instances are only checked for a connection once they are legally placed
set grid_args [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net {*}$grid_args -error_file $::env(CHECK_REPORTS)/$net.grid.rpt} message]
  result [expr {!$broken}] grid-$net [expr {$broken ? $message : "check_power_grid passes"}]
}

puts "$failures constraint and layout checks failed"
exit [expr {$failures ? 1 : 0}]
