# ==============================================================================
# chains.tcl  -  removal of local chains of repair buffers
# ==============================================================================

# Repair can string dozens of single buffers on one side path and then give
# up on it. Such a chain only adds delay, and once legalization spreads it,
# each of its buffers drives a long wire. A chain of three or more repair
# buffers is cut to its last buffer where the wire left, from the chain's
# driver to that buffer, is no longer than the repeater spacing of
# specification section 6.3, so one sized buffer does the work of the
# chain. The last buffer keeps the chain's loads, and the drive rule of
# drivers.tcl sizes it and the chain's driver. A chain over a longer wire
# stays, as its buffers may be repeaters.
set ::repeater_spacing 720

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

proc remove_local_chains {{min_count 3}} {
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
  set chains 0
  foreach inst $rebuffers {
    if {[rebuffer_driver $inst] ne "NULL"} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $followers [[lindex $chain end] getName]]} {
      lappend chain [dict get $followers [[lindex $chain end] getName]]
    }
    set head [[[$inst findITerm A] getNet] getFirstOutput]
    if {[llength $chain] < $min_count || $head eq "NULL"} {
      continue
    }
    lassign [$head getAvgXY] found x0 y0
    lassign [[lindex $chain end] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= [to_dbu $::repeater_spacing]} {
      incr chains
      foreach member [lrange $chain 0 end-1] {
        lappend chained [$member getName]
      }
    }
  }
  puts "Rebuffer chains cut to their last buffer: $chains, [llength $chained] buffers removed"
  # remove_buffers with no names would strip every buffer, the clock's too
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
