# ==============================================================================
# bank_report.tcl  -  bank register places against their pins
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
read_db $::env(BANK_ODB)

set groups $::env(BANK_GROUPS)
if {![llength $groups]} {
  utl::error FLW 960 "BANK_GROUPS is empty"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Pin registers
# ------------------------------------------------------------------------------

puts [format "%-5s %-8s %6s %10s %10s" Bank Group Count "Mean (um)" "Worst (um)"]
foreach group {capture write} pin {A_DOUT B_DIN} {
  if {$group ni $groups} {
    continue
  }
  foreach bank {0 1 2} {
    set total 0.0
    set worst 0.0
    set count 0
    foreach part {re im} suffix {real imag} {
      set macro [bank_macro $bank $part]
      foreach item [bank_registers $bank ${group}_$suffix] {
        lassign $item bit inst
        lassign [centre $inst] x y
        lassign [macro_pin $macro "$pin\[$bit\]"] pin_x pin_y
        set distance [to_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set total [expr {$total + $distance}]
        set worst [expr {max($worst, $distance)}]
        incr count
      }
    }
    puts [format "%-5d %-8s %6d %10.1f %10.1f" $bank $group $count [expr {$total / $count}] $worst]
  }
}

# ------------------------------------------------------------------------------
# Loop group
# ------------------------------------------------------------------------------

if {"loop" in $groups} {
  puts ""
  puts [format "%-5s %6s %-38s %s" Bank Count "Box x0 y0 x1 y1 (um)" "Size (um)"]
  foreach bank {0 1 2} {
    set boxes {}
    foreach name {sum_real sum_imag operand_real operand_imag product_real product_imag loop_select} {
      foreach item [bank_registers $bank $name] {
        set box [[lindex $item 1] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set mouth [to_um [[[bank_macro $bank re] getBBox] xMin]]
    puts [format "%-5d %6d %8.1f %8.1f %8.1f %8.1f       %.1f x %.1f, west end %+.1f from the mouth" \
      $bank [llength $boxes] [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1] \
      [to_um [expr {$x1 - $x0}]] [to_um [expr {$y1 - $y0}]] [expr {[to_um $x0] - $mouth}]]
  }
}
