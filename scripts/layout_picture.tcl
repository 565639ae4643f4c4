read_db $::env(PICTURE_ODB)

# DISPLAY
# The picture needs openroad -gui, which runs without a display with QT_QPA_PLATFORM=offscreen.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Routed wires are shown only when PICTURE_ROUTING is 1
if {!([info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING))} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Whole die, microns per pixel from the requested width
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[lindex $area 2] / $::env(PICTURE_WIDTH)}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
exit
