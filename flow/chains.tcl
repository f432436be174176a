# ==============================================================================
# chains.tcl  -  removal of local chains of repair buffers
# ==============================================================================

# Repair can string dozens of single buffers on one side path and then give
# up on it. Such a chain only adds delay, and once legalization spreads it,
# each of its buffers drives a long wire. A chain that follows a wire does no
# better: its buffers stand far closer than the repeater spacing of
# specification section 6.3, and one sized buffer does the work. In every
# chain of three or more whose steps average under that spacing, all but the
# last buffer are taken out. The last one keeps the chain's loads, and the
# drive rule of drivers.tcl sizes it and the chain's first driver for the
# wire that is left.
set ::repeater_spacing 700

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

proc remove_local_chains {{min_count 3} {max_step ""}} {
  if {$max_step eq ""} {
    set max_step $::repeater_spacing
  }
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
    set span 0
    while {[dict exists $followers [[lindex $chain end] getName]]} {
      set next [dict get $followers [[lindex $chain end] getName]]
      lassign [[lindex $chain end] getLocation] x0 y0
      lassign [$next getLocation] x1 y1
      incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      lappend chain $next
    }
    set steps [expr {[llength $chain] - 1}]
    if {[llength $chain] >= $min_count && $span < $steps * [to_dbu $max_step]} {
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
