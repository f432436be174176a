# ==============================================================================
# drivers.tcl  -  drive strength by net length
# ==============================================================================

# The kit's Liberty lets a drive-1 cell drive 300 fF, about 1.5 mm of wire,
# so design repair leaves weak cells on long nets. Each signal net's driver
# is sized for the half-perimeter of its pins, by the table of specification
# section 6.3 (slow corner, fitted wire RC):
#
#   length (um)    least drive
#   up to 100      1
#   100 to 300     2
#   300 to 600     4
#   over 600       8
#
# A register's drive-2 twin costs 9.1 um2 (14%), five times the step of a
# buffer, and 2,100 registers drive nets over 100 um, so registers take it
# from 200 um, where the drive-1 cell loses 76 ps. A family without a strong
# enough cell takes its strongest. A drive-1 cell with no stronger twin
# (xor2, o21ai, a22oi, nand3 and others) gets a buffer of the least drive
# beside it, since for those cells the buffer pays back its own delay from
# about 100 um. The ECO only sizes.
set ::drive_steps {{100 2} {300 4} {600 8}}
set ::register_steps {{200 2}}

proc net_length {net} {
  set box [$net getTermBBox]
  return [to_um [expr {[$box dx] + [$box dy]}]]
}

proc drive_needed {length master} {
  set steps $::drive_steps
  if {[string match sg13g2_*df* [$master getName]]} {
    set steps $::register_steps
  }
  set need 1
  foreach step $steps {
    lassign $step above drive
    if {$length > $above} {
      set need $drive
    }
  }
  return $need
}

# Cells sized here: no clock tree, gate, delay, tie or macro
proc sized_driver {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_leaf|tie_)} [$inst getName]]} {
    return 0
  }
  return [regexp {^sg13g2_(?!dlygate|tie|lgcp|slgcp|antenna)[a-z0-9]+_\d+$} [$master getName]]
}

# Twins of a master by drive, as {drive master} pairs in rising order
proc drive_twins {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
    return {}
  }
  if {![info exists ::twins($family)]} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp "^[string map {+ \\+} $family]_(\\d+)\$" [$candidate getName] -> size]} {
          lappend found [list $size $candidate]
        }
      }
    }
    set ::twins($family) [lsort -integer -index 0 $found]
  }
  return $::twins($family)
}

proc size_long_net_drivers {label {buffers 1}} {
  set block [ord::get_db_block]
  set buffer_by_drive [dict create]
  foreach drive {2 4 8} {
    dict set buffer_by_drive $drive [[ord::get_db] findMaster sg13g2_buf_$drive]
  }
  set weak_before [count_weak_long_drivers]
  set resized 0
  set buffered 0
  set changes {}

  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![sized_driver $driver]} {
      continue
    }
    set length [net_length $net]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set need [drive_needed $length $master]
    regexp {_(\d+)$} [$master getName] -> drive
    if {$drive >= $need} {
      continue
    }

    set twin ""
    foreach pair [drive_twins $master] {
      lassign $pair size candidate
      if {$size > $drive} {
        set twin $candidate
        if {$size >= $need} {
          break
        }
      }
    }
    if {$twin ne ""} {
      lappend changes [list resize $inst $twin]
    } elseif {$buffers && $drive == 1} {
      lappend changes [list buffer $inst $net [dict get $buffer_by_drive $need]]
    }
  }

  # Changes are made after the scan, so that the nets scanned stay as read
  foreach change $changes {
    if {[lindex $change 0] eq "resize"} {
      lassign $change kind inst twin
      if {[$inst swapMaster $twin]} {
        incr resized
      }
    } else {
      lassign $change kind inst net buffer
      if {[llength [$net getBTerms]]} {
        continue
      }
      # The buffer is made in the database: insert_buffer stops with EST-0104
      # when the setup repair before it found nothing to repair (run r49)
      set name ${label}_drive_buffer_$buffered
      set cell [odb::dbInst_create [ord::get_db_block] $buffer $name]
      set driven [odb::dbNet_create [ord::get_db_block] ${name}_net]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $driven
        }
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $driven
      lassign [$inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr buffered
    }
  }

  set weak_after [count_weak_long_drivers]
  puts [format "Drive by length, %s: drive-1 cells on nets over %d um %d before, %d after; %d cells resized, %d buffered" \
    $label [lindex $::drive_steps 0 0] $weak_before $weak_after $resized $buffered]
}

proc count_weak_long_drivers {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[regexp {_1$} [[[$driver getInst] getMaster] getName]] && [net_length $net] > [lindex $::drive_steps 0 0]} {
      incr count
    }
  }
  return $count
}
