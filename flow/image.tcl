# ==============================================================================
# image.tcl    Layout picture of a stage database
# ==============================================================================

read_db $::env(FLOW_IMAGE_DB)

# Cells, macros, pins and blockages, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set area [list [expr {[$die xMin] * $to_um}] [expr {[$die yMin] * $to_um}] \
               [expr {[$die xMax] * $to_um}] [expr {[$die yMax] * $to_um}]]
save_image -area $area -width 1600 $::env(FLOW_IMAGE_PNG)
exit
