# Layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Show cells, macros, blockages and pins without the grid, and the signal
# wires of a routed block
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {![info exists ::env(PICTURE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

# Save 1600 pixels across, so that the cells of the top are drawn too
save_image -area $area -width 1600 $::env(PICTURE_PNG)
utl::info FLW 961 "Picture: $::env(PICTURE_PNG)"
