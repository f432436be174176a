# ==============================================================================
# bank.tcl  -  bank registers at their macro pins and channel mouth
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

set block [ord::get_db_block]
foreach group $::env(BANK_GROUPS) {
  if {$group ni {capture write loop}} {
    utl::error FLW 942 "unknown bank register group '$group' in BANK_GROUPS"
  }
}
# The flow sources this file inside a procedure, so the row height that
# put_at_pin reads is global
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc keepout {macro} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set owner [$blockage getInstance]
    if {$owner ne "NULL" && [$owner getName] eq [$macro getName]} {
      return [$blockage getBBox]
    }
  }
  utl::error FLW 941 "[$macro getName] has no keep-out"
}

# A register goes in front of its pin, in the given row outside the macro's
# keep-out (0 is the nearest), centred on the pin.
proc put_at_pin {inst macro pin row} {
  lassign [macro_pin $macro $pin] x y
  set macro_box [$macro getBBox]
  set box [keepout $macro]
  if {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$box yMin] - ($row + 1) * $::row_height}]
  } else {
    set y [expr {[$box yMax] + $row * $::row_height}]
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Capture and write registers
# ------------------------------------------------------------------------------

# Capture registers take the first row in front of the read-data pins and
# write registers the second, in front of the write-data pins. Both are left
# PLACED, so that legalization and repair can still move them a little.
set pin_groups [dict create capture {capture A_DOUT 0} write {write B_DIN 1}]
foreach group $::env(BANK_GROUPS) {
  if {![dict exists $pin_groups $group]} {
    continue
  }
  lassign [dict get $pin_groups $group] name pin row
  foreach bank {0 1 2} {
    set count 0
    foreach part {re im} suffix {real imag} {
      set macro [bank_macro $bank $part]
      foreach item [bank_registers $bank ${name}_$suffix] {
        lassign $item bit inst
        put_at_pin $inst $macro "$pin\[$bit\]" $row
        incr count
      }
    }
    puts "Bank $bank: $count ${name} registers in front of their $pin pins"
  }
}

# ------------------------------------------------------------------------------
# Accumulate loop
# ------------------------------------------------------------------------------

# The loop's registers are packed at the west mouth of the channel, real part
# in the upper half next to the real macro, imaginary part in the lower half.
# The loop select serves both parts and goes with the real part. The two rows
# next to each keep-out are left to the pin registers. Columns hold the
# registers bit by bit, at 40% of the columns' width. At 60%, the clock
# tree's legalization found no site for two of bank 2's operand registers
# (run r33).
set loop_names [dict create real {sum_real operand_real product_real loop_select} \
                            imag {sum_imag operand_imag product_imag}]
set loop_density 0.4

if {"loop" in $::env(BANK_GROUPS)} {
  foreach bank {0 1 2} {
    set real_box [keepout [bank_macro $bank re]]
    set imag_box [keepout [bank_macro $bank im]]
    set mouth_x [[[bank_macro $bank re] getBBox] xMin]
    set bottom [expr {[$imag_box yMax] + 2 * $::row_height}]
    set top [expr {[$real_box yMin] - 2 * $::row_height}]
    set rows [expr {($top - $bottom) / $::row_height / 2}]

    set east $mouth_x
    set count 0
    foreach part {real imag} first_row [list [expr {$bottom + $rows * $::row_height}] $bottom] {
      set registers {}
      foreach name [dict get $loop_names $part] {
        foreach item [bank_registers $bank $name] {
          lappend registers [list [lindex $item 0] $name [lindex $item 1]]
        }
      }
      set registers [lsort -integer -index 0 [lsort -index 1 $registers]]
      set pitch 0
      foreach item $registers {
        set pitch [expr {max($pitch, [[[lindex $item 2] getMaster] getWidth] / $loop_density)}]
      }
      set index 0
      foreach item $registers {
        set x [expr {$mouth_x + round(($index / $rows) * $pitch)}]
        set y [expr {$first_row + ($index % $rows) * $::row_height}]
        [lindex $item 2] setLocation $x $y
        [lindex $item 2] setPlacementStatus PLACED
        set east [expr {max($east, $x + round($pitch))}]
        incr index
      }
      incr count $index
    }
    puts [format "Bank %d: %d loop registers in %.1f x %.1f um at the channel's west mouth (x %.1f, y %.1f)" \
      $bank $count [to_um [expr {$east - $mouth_x}]] [to_um [expr {$top - $bottom}]] [to_um $mouth_x] [to_um $bottom]]
  }
}
