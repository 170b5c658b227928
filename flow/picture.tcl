# Placed layout to PNG, with the supply wires hidden

source flow/common.tcl
read_db $build/4_place.odb

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true

# Color the transit stages and the lanes
foreach {pattern color} {lane0* 1 lane1* 2 transit* 3 control* 4} {
  set insts [get_cells -quiet -hierarchical $pattern]
  if {[llength $insts]} { gui::highlight_objects $insts $color }
}

save_image -resolution 0.2 $build/rxfe_place.png
