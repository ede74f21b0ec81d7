# ----------------------------------------------------------------------------
# layout_image.tcl  Layout picture of a database
# ----------------------------------------------------------------------------
# usage: IMAGE_DATABASE=x.odb IMAGE_FILE=y.png openroad -gui scripts/layout_image.tcl

read_db $::env(IMAGE_DATABASE)

# About 900 pixels across the die
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 900.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(IMAGE_FILE)
exit
