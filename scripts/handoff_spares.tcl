# ==============================================================================
# handoff_spares.tcl  -  list of the spare cells of a flow database
# ==============================================================================

read_db $::env(HANDOFF_ODB)
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../eco/spares/mix.tcl

# One row for each spare and tie cell of a group: its lower-left corner and
# orientation as placed. A database without spares gives the header alone.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match $::spare_prefix* $name]} {
    continue
  }
  if {![regexp "^${::spare_prefix}(g\\d+)_(\[a-z\]+)(\\d+)\$" $name -> group kind index]} {
    utl::error FLW 950 "spare $name does not follow the naming rule"
  }
  lassign [$inst getLocation] x y
  lappend rows [list $group $name [[$inst getMaster] getName] [format %.3f [to_um $x]] [format %.3f [to_um $y]] \
    [$inst getOrient]]
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "group,name,cell,x_um,y_um,orientation"
foreach row [lsort -dictionary -index 1 $rows] {
  puts $channel [join $row ,]
}
close $channel
puts "[llength $rows] spare cells"
