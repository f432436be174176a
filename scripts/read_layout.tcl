# ==============================================================================
# read_layout.tcl  -  libraries and database for a check session
# ==============================================================================

set ::layout_rc [file normalize [file dirname [info script]]/../flow/rc.tcl]

proc read_layout {database} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $masters {
    read_liberty -corner slow $sram/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${master}_fast_1p32V_m55C.lib
  }

  read_db $database
  source $::layout_rc
}

# Read an SDC and return its warnings and errors, which the caller treats as
# failures: a name that matches nothing is only a warning to the timer.
proc read_sdc_strictly {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $output]
  if {$failed} {
    lappend problems $message
  }
  return $problems
}
