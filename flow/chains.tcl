# ==============================================================================
# chains.tcl  -  removal of local chains of repair buffers
# ==============================================================================

# Repair can string dozens of single buffers on one side path and then give
# up on it. Such a chain sits in one spot and only adds delay, and once
# legalization spreads it, each of its buffers drives a long wire. Chains of
# eight or more whose buffers lie on average within 20 um of the next are
# taken out. Repeaters along a long wire are far apart and stay.
proc rebuffer_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match rebuffer* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc remove_local_chains {} {
  set followers [dict create]
  set rebuffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend rebuffers $inst
      set driver [rebuffer_driver $inst]
      if {$driver ne "NULL"} {
        dict set followers [$driver getName] $inst
      }
    }
  }

  set chained {}
  foreach inst $rebuffers {
    if {[rebuffer_driver $inst] ne "NULL"} {
      continue
    }
    set chain [list $inst]
    set span 0
    while {[dict exists $followers [[lindex $chain end] getName]]} {
      set next [dict get $followers [[lindex $chain end] getName]]
      lassign [[lindex $chain end] getLocation] x0 y0
      lassign [$next getLocation] x1 y1
      incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      lappend chain $next
    }
    set steps [expr {[llength $chain] - 1}]
    if {[llength $chain] >= 8 && $span < $steps * [to_dbu 20]} {
      foreach member $chain {
        lappend chained [$member getName]
      }
    }
  }
  puts "Buffers in local chains: [llength $chained]"
  # remove_buffers with no names would strip every buffer, the clock's too
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
