# LAYOUT PICTURE
# Run by openroad with QT_QPA_PLATFORM=offscreen; reads the DEF and the LEFs named in the environment.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

# Without an area the picture takes the size of a window that was never opened.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
save_image -area $area -width 1400 $::env(IMAGE_FILE)
exit
