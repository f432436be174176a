# ==============================================================================
# pdn.tcl  -  power grid and supply source points
# ==============================================================================

source $::env(FLOW_SETUP_TCL)

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Metal5 straps cross the SRAMs' upright Metal4 supply pins. Their pitch is
# well under the 47 um of the shortest pins (VDD! beside the pin edge).
define_pdn_grid -name sram_grid -macro -cells [list $::bank_master $::schedule_master $::weight_master] \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
