# Correlator partition outline, pins and taps

# Outline
# The outline stays at the figures of the RTL freeze whatever the netlist, because chip integration plans
# against it. The specification derives it from the target utilisation.
set die_width 771.88
set die_height 633.76
lassign $core_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um for %.0f um2 of synthesised cells (%.1f%%)" \
    $die_width $die_height $core_width $core_height $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]

# Pins on the north edge
# Groups follow the bus plan from west to east, each starting at its fraction of the edge or after the
# group before it.
set position $margin_x
foreach group $pin_groups fraction $pin_group_start {
    set ports [ports_matching $group]
    if {![llength $ports]} {
        error "pins: no port matches $group"
    }
    set start [expr {max($position, $fraction * $die_width)}]
    set position [place_pin_row $ports north $start $pin_tracks $pin_layer]
}
if {$position > $die_width - $margin_x} {
    error "pins: the north edge is full at x = $position um"
}

# Taps
# The kit wants a tap within 15 um of every cell; 14 um leaves room for rounding to sites.
tapcell -distance 14 -tapcell_master $tap_cell
