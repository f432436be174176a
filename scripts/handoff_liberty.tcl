# ==============================================================================
# handoff_liberty.tcl  -  timing model of the block at one corner
# ==============================================================================

source [file dirname [info script]]/handoff_model_sdc.tcl

# One corner per session. With both corners loaded, the fast model took a
# clock-to-output near that of the slow model.
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port budgets count from the built tree, as in the clock tree stage
set ::clock_tree_built 1
read_model_sdc $::env(HANDOFF_SDC)

# No driving cell left
set constraints $::env(HANDOFF_OUT).sdc
write_sdc -no_timestamp $constraints
set channel [open $constraints]
set text [read $channel]
close $channel
file delete $constraints
if {[string first set_driving_cell $text] >= 0} {
  utl::error FLW 941 "a driving cell is left on the inputs of the model"
}

# One early and one late derate on every cell and net
set derates [regexp -all -inline -line {^set_timing_derate.*$} $text]
if {[llength $derates] != 2
    || ![regexp -line {^set_timing_derate -early ([0-9.]+)$} $text -> early_derate]
    || ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $text -> late_derate]} {
  utl::error FLW 949 "the constraints set derates other than one early and one late: $derates"
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set block [[ord::get_db_block] getName]
set output $::env(HANDOFF_OUT)
write_timing_model -library_name ${block}_$corner -cell_name $block $output

report_wns
report_tns
report_worst_slack -min

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# write_timing_model leaves out the derates of the constraints, which sign-off
# applies. Each arc of the model is therefore moved by what the derates change
# in this session: clock-to-output tables are scaled by the ratio of the
# derated arrival to the plain one, clock tree tables by the derate itself,
# and setup and hold tables are shifted by the change in the worst slack from
# the port. The slow model takes
# late arrivals and the fast model early ones, the checks that each corner
# is signed off for.
set channel [open $output]
set text [read $channel]
close $channel

set arcs {}
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related $pin
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  if {[regexp {timing_type : (\w+)} $line -> type]} {
    lappend arcs [list $pin $related $type]
  }
}

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}

# Each input from an ideal edge of its own clock, since the constraints'
# reference pins carry derated latency
foreach arc $arcs {
  lassign $arc pin related type
  if {$type in {setup_rising hold_rising}} {
    set_input_delay 0 -clock [dict get $clock_of $related] [get_ports $pin]
  }
}

set arrival_delay [expr {$corner eq "slow" ? "max" : "min"}]

proc arc_timing {pin clock type edge delay} {
  switch $type {
    rising_edge {
      set ends [find_timing_paths -from $clock -${edge}_to [get_ports $pin] -path_delay $delay]
    }
    setup_rising - hold_rising {
      set ends [find_timing_paths -${edge}_from [get_ports $pin] \
                  -path_delay [expr {$type eq "setup_rising" ? "max" : "min"}]]
    }
  }
  if {[llength $ends] != 1} {
    utl::error FLW 947 "$pin $type $edge: [llength $ends] paths in the session"
  }
  set end [lindex $ends 0]
  if {$type eq "rising_edge"} {
    return [get_property [lindex [get_property $end points] end] arrival]
  }
  return [expr {-[get_property $end slack]}]
}

proc arc_values {arcs clock_of delay} {
  set values {}
  foreach arc $arcs {
    lassign $arc pin related type
    if {$type in {max_clock_tree_path min_clock_tree_path}} {
      continue
    }
    foreach edge {rise fall} {
      dict set values $pin,$related,$type,$edge [arc_timing $pin [dict get $clock_of $related] $type $edge $delay]
    }
  }
  return $values
}

set derated [arc_values $arcs $clock_of $arrival_delay]
unset_timing_derate
set plain [arc_values $arcs $clock_of max]

set lines {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related $pin
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+)} $line -> type
  regexp {^\s*(cell|rise|fall)_?(rise|fall|transition|constraint)?\(} $line -> first second
  if {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set edge [expr {$first in {rise fall} ? $first : $second}]
    set key $pin,$related,$type,$edge
    if {$first eq "cell"} {
      # The clock tree's cells and nets all take one derate
      switch $type {
        max_clock_tree_path { set ratio $late_derate }
        min_clock_tree_path { set ratio $early_derate }
        default { set ratio [expr {[dict get $derated $key] / [dict get $plain $key]}] }
      }
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value * $ratio}]}] ,]
    } elseif {$second eq "constraint"} {
      set shift [expr {[dict get $derated $key] - [dict get $plain $key]}]
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]
    }
    set line $head$numbers$tail
  } elseif {[string match *values(* $line]} {
    utl::error FLW 948 "a table of $pin $type has values of more than one row: $line"
  }
  lappend lines $line
}
set text [join $lines \n]

# write_timing_model leaves the semicolon off the cell's area, which stricter
# Liberty readers reject
set channel [open $output w]
puts -nonewline $channel [regsub -line {^(\s*area : [0-9.]+) *$} $text {\1;}]
close $channel
