# ==============================================================================
# cell_count.tcl  -  instances of a database by master
# ==============================================================================

foreach name {CELL_ODB CELL_CSV} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CELL_ODB)]} {
  puts "FAIL: cannot read $::env(CELL_ODB)"
  exit 1
}
read_db $::env(CELL_ODB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: no block in $::env(CELL_ODB)"
  exit 1
}

# Count by master
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
if {![dict size $counts]} {
  puts "FAIL: no instances in $::env(CELL_ODB)"
  exit 1
}

# Write through a temporary file, so an interrupted run leaves no table
set partial $::env(CELL_CSV).tmp
set stream [open $partial w]
puts $stream "master,count"
foreach master [lsort [dict keys $counts]] {
  puts $stream "$master,[dict get $counts $master]"
}
close $stream
file rename -force $partial $::env(CELL_CSV)
puts "[dict size $counts] masters, [tcl::mathop::+ {*}[dict values $counts]] instances in $::env(CELL_ODB)"
