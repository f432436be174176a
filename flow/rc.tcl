# ==============================================================================
# rc.tcl  -  wire and cut RC of the flow's estimates
# ==============================================================================

# Written by scripts/rc_fit.py, fitted to the sign-off command's extraction
# of run x01, 53,761 nets. Fit again rather than editing the values.

# Metal1 carries pin access alone and keeps the platform's values
set_layer_rc -layer Metal1    -resistance 8.54576E-03 -capacitance 1e-10

# Wires by layer, slow corner (kohm/um, pF/um)
set_layer_rc -corner slow -layer Metal2    -resistance 4.38346E-04 -capacitance 1.42595E-04
set_layer_rc -corner slow -layer Metal3    -resistance 4.41063E-04 -capacitance 1.93011E-04
set_layer_rc -corner slow -layer Metal4    -resistance 4.30100E-04 -capacitance 1.54220E-04
set_layer_rc -corner slow -layer Metal5    -resistance 4.39611E-04 -capacitance 2.09639E-04
set_layer_rc -corner slow -layer TopMetal1 -resistance 7.02716E-06 -capacitance 1.74131E-04
set_wire_rc  -corner slow -signal -resistance 1.58532E-03 -capacitance 1.98141E-04
set_wire_rc  -corner slow -clock  -resistance 1.80051E-03 -capacitance 1.78978E-04

# Wires by layer, fast corner (kohm/um, pF/um)
set_layer_rc -corner fast -layer Metal2    -resistance 4.38346E-04 -capacitance 1.12039E-04
set_layer_rc -corner fast -layer Metal3    -resistance 4.41063E-04 -capacitance 1.51652E-04
set_layer_rc -corner fast -layer Metal4    -resistance 4.30100E-04 -capacitance 1.21173E-04
set_layer_rc -corner fast -layer Metal5    -resistance 4.39611E-04 -capacitance 1.64717E-04
set_layer_rc -corner fast -layer TopMetal1 -resistance 7.02716E-06 -capacitance 1.36817E-04
set_wire_rc  -corner fast -signal -resistance 1.58532E-03 -capacitance 1.55682E-04
set_wire_rc  -corner fast -clock  -resistance 1.80051E-03 -capacitance 1.40626E-04

# Cuts (kohm)
set_layer_rc -via Via1    -resistance 2.010E-02
set_layer_rc -via Via2    -resistance 2.006E-02
set_layer_rc -via Via3    -resistance 2.016E-02
set_layer_rc -via Via4    -resistance 2.015E-02
set_layer_rc -via TopVia1 -resistance 4.512E-03
set_layer_rc -via TopVia2 -resistance 2.200E-03
