# ==============================================================================
# handoff_liberty.tcl  -  timing model of the block at one corner
# ==============================================================================

# One corner per session. With both corners loaded, the fast model took a
# clock-to-output near that of the slow model.
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port budgets count from the built tree, as in the clock tree stage
set ::clock_tree_built 1

# The model must hold the block's own delays only, but the SDC's driving cell
# adds its delay to every arc, the clock insertion included. OpenSTA can
# neither remove a driving cell nor replace it by a transition, so the command
# is set aside while the SDC is read and the inputs get ideal edges.
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename ::handoff_set_driving_cell set_driving_cell
set_input_transition 0 [all_inputs]

# No driving cell left
set constraints $::env(HANDOFF_OUT).sdc
write_sdc -no_timestamp $constraints
set channel [open $constraints]
set text [read $channel]
close $channel
file delete $constraints
if {[string first set_driving_cell $text] >= 0} {
  utl::error FLW 941 "a driving cell is left on the inputs of the model"
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set block [[ord::get_db_block] getName]
set output $::env(HANDOFF_OUT)
write_timing_model -library_name ${block}_$corner -cell_name $block $output

# write_timing_model leaves the semicolon off the cell's area, which stricter
# Liberty readers reject
set channel [open $output]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel [regsub -line {^(\s*area : [0-9.]+) *$} $text {\1;}]
close $channel

report_wns
report_tns
report_worst_slack -min
