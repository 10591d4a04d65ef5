read_db $::env(PICTURE_ODB)

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# A full view needs an explicit area when no window is open. PICTURE_AREA, four numbers in um, gives a
# part of the die instead.
if { [info exists ::env(PICTURE_AREA)] } {
  set area $::env(PICTURE_AREA)
}
set pixels [expr { [info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 450 }]
set height [expr { [lindex $area 3] - [lindex $area 1] }]
save_image -resolution [expr { $height / double($pixels) }] -area $area $::env(PICTURE_PNG)
