# Placement picture of a placed or routed database for the run records, 800 pixels wide, without wires
# QT_QPA_PLATFORM=offscreen DB=... OUT=... [GROUPS="pattern ..."] openroad -gui -no_init flow/stages/placed_picture.tcl
# Each pattern of GROUPS (up to eight) highlights its cells in a colour of its own, so that units can be told
# apart; macros show as their outlines.
read_db $::env(DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Wires of a routed database are left out too: the picture shows where the cells stand.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set group 0
foreach pattern [expr {[info exists ::env(GROUPS)] ? $::env(GROUPS) : {}}] {
    if {$group > 7} {
        error "placed_picture: more than eight groups"
    }
    select -type Inst -name $pattern -highlight $group
    incr group
}
gui::clear_selections
set box [[ord::get_db_block] getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 800 $::env(OUT)
exit
