# ==============================================================================
# ties.tcl  -  tie cells shared by location
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

set block [ord::get_db_block]

# Fanout limit of a cell in the Liberty: its own max_fanout, else the
# library's default_max_fanout
proc liberty_fanout {master} {
  foreach path $::env(LIB_FILES) {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text start]} {
      continue
    }
    set body [string range $text [lindex $start 1] end]
    if {[regexp -indices {\n\s*cell\s*\(} $body next]} {
      set body [string range $body 0 [lindex $next 0]]
    }
    if {[regexp {max_fanout\s*:\s*([\d.]+)} $body -> limit]} {
      return [expr {int($limit)}]
    }
    if {[regexp {default_max_fanout\s*:\s*([\d.]+)} $text -> limit]} {
      return [expr {int($limit)}]
    }
    utl::error FLW 951 "$path gives no fanout limit for $master"
  }
  utl::error FLW 952 "no Liberty of LIB_FILES holds $master"
}

# ------------------------------------------------------------------------------
# Loads of the ties
# ------------------------------------------------------------------------------

# Every tie cell of synthesis gives up its loads, grouped by master
set loads [dict create]
set old_ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  lappend old_ties $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      utl::error FLW 953 "tie net [$net getName] reaches a port"
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        dict lappend loads $master $load
      }
    }
  }
}
if {![llength $old_ties]} {
  utl::error FLW 954 "no tie cells in the design"
}

# ------------------------------------------------------------------------------
# Sharing
# ------------------------------------------------------------------------------

# Loads are walked in columns, alternately up and down, and cut into groups of
# the fanout limit. Each group gets a tie at its centre, which detailed
# placement legalizes. A load's place is that of its pin, so that a macro's
# tied inputs are grouped along its pin row and not all at the macro's
# centre, which ran their nets through the channel mouths (run r35).
lassign [list [[$block getCoreArea] dx] [[$block getCoreArea] dy]] core_width core_height
set tie_reach [to_dbu 40]
set made 0
set total_loads 0
dict for {master master_loads} $loads {
  set fanout [liberty_fanout $master]
  set count [llength $master_loads]
  incr total_loads $count
  set column_width [expr {max([to_dbu 20], round(sqrt(double($core_width) * $core_height * $fanout / $count)))}]

  set columns [dict create]
  foreach load $master_loads {
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend columns [expr {$x / $column_width}] [list $y $x $load]
  }
  set ordered {}
  set upward 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 0 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
    set upward [expr {!$upward}]
  }

  set cell [[ord::get_db] findMaster $master]
  set output [lindex [lmap mterm [$cell getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else { continue }
  }] 0]
  # A group also ends where the next load lies more than the reach from its
  # first, so that no tie net runs along a sparse column
  set groups {}
  set group {}
  foreach item $ordered {
    lassign $item y x
    if {[llength $group]} {
      lassign [lindex $group 0] first_y first_x
      if {[llength $group] == $fanout || abs($x - $first_x) + abs($y - $first_y) > $tie_reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $item
  }
  lappend groups $group

  set ties 0
  foreach group $groups {
    set tie [odb::dbInst_create $block $cell "tie_shared_$made"]
    # The net must not share the instance's name, because the sign-off
    # command's extraction then finds no parasitics for it (run r39)
    set net [odb::dbNet_create $block "tie_shared_net_$made"]
    incr made
    incr ties
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item y x load
      incr sum_x $x
      incr sum_y $y
      $load disconnect
      $load connect $net
    }
    [$tie findITerm $output] connect $net
    set width [$cell getWidth]
    $tie setLocation [expr {$sum_x / [llength $group] - $width / 2}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
  }
  puts [format "Ties %s: %d loads, fanout limit %d, %d shared ties" $master $count $fanout $ties]
}

# Old ties and their nets, now without loads
foreach inst $old_ties {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "Ties: $total_loads loads on $made shared ties, against $total_loads with one tie a load"
