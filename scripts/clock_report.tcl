# ==============================================================================
# clock_report.tcl  -  insertion delay and skew of the built tree
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl
read_layout $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
estimate_parasitics -placement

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

# Latency of every sink, middle of early and late, by clock and corner
set macros [::clock_arrival::macros]
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set cell [$pin instance]
    set kind registers
    if {[[$cell cell] name] in $macros} {
      set kind macros
    }
    dict for {corner time} $corners {
      dict lappend groups [list $clock $corner $kind] $time
      if {$kind eq "registers" && [dict exists $port_cells [sta::get_full_name $cell]]} {
        dict lappend groups [list $clock $corner port] $time
      }
    }
  }
}

puts "==== clock arrival at the sinks, ns (placement parasitics)"
puts [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock corner kind
  set values [dict get $groups $key]
  set low  [expr {1e9 * [tcl::mathfunc::min {*}$values]}]
  set high [expr {1e9 * [tcl::mathfunc::max {*}$values]}]
  set mean [expr {1e9 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $values] \
    $low $mean $high [expr {$high - $low}]]
}

puts "==== clock skew report"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
