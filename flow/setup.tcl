# ==============================================================================
# setup.tcl  -  common names and queries of the flow
# ==============================================================================

# Macro masters
set ::bank_master     RM_IHPSG13_2P_256x32_c2_bm_bist
set ::schedule_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::weight_master   RM_IHPSG13_1P_256x32_c2_bm_bist

# Unit conversion
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of a master, by name
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The single instance of a master whose name matches every pattern
proc macro_matching {master patterns} {
  set found {}
  foreach inst [macros_of $master] {
    set name [$inst getName]
    set hit 1
    foreach pattern $patterns {
      if {![regexp -nocase -- $pattern $name]} {
        set hit 0
      }
    }
    if {$hit} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master matching {$patterns}, found [llength $found]"
  }
  return [lindex $found 0]
}

# Bank macro by bank number and part (re or im)
proc bank_macro {bank part} {
  return [macro_matching $::bank_master [list "bank_?$bank\\M" "(^|\[._/\])(mem_)?${part}(\[._/\]|\$)"]]
}

# Core box in um: x0 y0 x1 y1
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
}

# Registers of a bank by RTL name, as {bit instance} pairs in bit order (bit
# 0 for a single register). A name that matches nothing stops the flow.
proc bank_registers {bank name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "bank_?${bank}/${name}(\\\\?\\\[(\\d+)\\\\?\\\])?\\$" [$inst getName] -> index bit]} {
      lappend found [list [expr {$bit eq "" ? 0 : $bit}] $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 902 "no register $name in bank $bank"
  }
  return [lsort -integer -index 0 $found]
}

# Centre of a macro pin, in dbu
proc macro_pin {macro pin} {
  set iterm [$macro findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 903 "[$macro getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
