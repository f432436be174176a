# ==============================================================================
# handoff_spef.tcl  -  parasitics of a flow database at one corner
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)
file delete $output

if {$::env(HANDOFF_EXTRACTION) eq "rcx"} {
  read_db $::env(HANDOFF_ODB)

  define_process_corner -ext_model_index $::env(HANDOFF_RCX_MODEL) $corner
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

  # The rules are nominal. Sign-off scales every capacitance for its corner,
  # and the view carries the same values.
  set scale $::env(HANDOFF_CAP_SCALE)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $output
  file delete [[ord::get_db_block] getName].totCap
} else {
  # Placement estimate, for tests on a database without routing
  foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
  }
  read_db $::env(HANDOFF_ODB)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $output
}

# Extraction of a database without detailed routing only warns, and
# write_spef then writes nothing
if {![file exists $output] || [file size $output] == 0} {
  utl::error FLW 940 "no parasitics written for corner $corner: the database holds no detailed routing"
}
