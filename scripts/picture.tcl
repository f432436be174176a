# ==============================================================================
# picture.tcl  -  placement picture of the block
# ==============================================================================

read_db $::env(PICTURE_ODB)

set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / $::env(PICTURE_WIDTH)}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $microns_per_pixel $::env(PICTURE_PNG)
