# ==============================================================================
# handoff_model_sdc.tcl  -  mode constraints with ideal input edges
# ==============================================================================

# A timing model must hold the block's own delays only, but the SDC's driving
# cell adds its delay to every arc, the clock insertion included. OpenSTA can
# neither remove a driving cell nor replace it by a transition, so the command
# is set aside while the SDC is read and the inputs get ideal edges.
proc read_model_sdc {sdc} {
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $sdc
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  set_input_transition 0 [all_inputs]
}
