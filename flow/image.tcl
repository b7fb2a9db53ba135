# ==============================================================================
# image.tcl    Layout picture of a stage database
# ==============================================================================

read_db $::env(FLOW_IMAGE_DB)

set view placement
if {[info exists ::env(FLOW_IMAGE_VIEW)] && $::env(FLOW_IMAGE_VIEW) ne ""} {
  set view $::env(FLOW_IMAGE_VIEW)
}

# Cells, macros, pins and blockages, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

switch -- $view {
  placement {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  routing {
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
  }
  congestion {
    # The heat map comes from the router's own grid, which the database
    # does not keep, so the route is run again with the stage's settings
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 $::env(FLOW_GRT_ADJUSTMENT)
    global_route -congestion_iterations 50 -allow_congestion
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
  }
  default {
    error "unknown view $view"
  }
}

set die [[ord::get_db_block] getDieArea]
set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set area [list [expr {[$die xMin] * $to_um}] [expr {[$die yMin] * $to_um}] \
               [expr {[$die xMax] * $to_um}] [expr {[$die yMax] * $to_um}]]
save_image -area $area -width 1600 $::env(FLOW_IMAGE_PNG)
exit
