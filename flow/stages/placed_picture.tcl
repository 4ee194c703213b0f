# Layout picture of a placed database for the run records, 800 pixels wide, without the power grid
# QT_QPA_PLATFORM=offscreen DB=... OUT=... openroad -gui -no_init flow/stages/placed_picture.tcl
read_db $::env(DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set box [[ord::get_db_block] getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 800 $::env(OUT)
exit
