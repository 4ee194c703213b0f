# Top outline, partition row, SRAM block, keep-outs, pins and taps

set block [ord::get_db_block]

# Macros by master
set partitions [instances_of $partition]
set srams [instances_of $sram]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
    error "floorplan: [llength $partitions] partitions and [llength $srams] SRAMs, 4 of each expected"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Outline
# The outline stays at the figures of the RTL freeze whatever the netlist, because chip integration plans
# against it. The specification derives it from the target utilisation.
set die_width 5386.14
set die_height 1365.44
lassign $core_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros" $die_width $die_height $cell_area $macro_area]

# Partition row on the south edge
# Positions stay on the site grid so that the partitions' pins land on the top's tracks.
set core_left [expr {$margin_x}]
set core_right [expr {$margin_x + $core_width}]
set core_bottom [expr {$margin_y}]
set core_top [expr {$margin_y + $core_height}]
proc on_sites {x} {
    return [expr {$::margin_x + round(($x - $::margin_x) / $::site_width) * $::site_width}]
}
set x [on_sites $partition_start]
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
    set x [on_sites [expr {$x + $partition_width + $partition_channel}]]
}
set row_end [expr {$x - $partition_channel}]

# SRAM block east of the partition row
# Rows: bottom mirrored (MX) and top upright (R0), so that every port-0 pin faces the middle channel.
set sram_east [on_sites [expr {$core_right - $sram_east_channel - $sram_width}]]
set sram_west [on_sites [expr {$sram_east - $sram_column_gap - $sram_width}]]
if {$sram_west - $row_end < 100.0} {
    error [format "floorplan: %.1f um between the partition row and the SRAM block" [expr {$sram_west - $row_end}]]
}
proc edge_on_grid {y} {
    return [expr {ceil(($y - $::sram_edge_offset) / $::sram_edge_grid) * $::sram_edge_grid + $::sram_edge_offset}]
}
set bottom_edge [edge_on_grid [expr {$core_bottom + $sram_south_channel + $sram_height}]]
set top_edge [expr {$bottom_edge + round(($sram_height + $sram_row_gap) / $sram_edge_grid) * $sram_edge_grid}]
if {$top_edge > $core_top} {
    error [format "floorplan: the SRAM block ends at %.1f um, above the core" $top_edge]
}
set sram_rows [list [expr {$bottom_edge - $sram_height}] MX [expr {$top_edge - $sram_height}] R0]
foreach inst $srams location [list \
        [list $sram_west [lindex $sram_rows 0]] [list $sram_east [lindex $sram_rows 0]] \
        [list $sram_west [lindex $sram_rows 2]] [list $sram_east [lindex $sram_rows 2]]] \
        orientation [list MX MX R0 R0] {
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
}

# Keep-outs
# Rows are cut around every macro with a halo (at the taps below). Narrow channels get soft blockages,
# so that global placement leaves them to wires and repair buffers.
proc soft_blockage {x1 y1 x2 y2} {
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $box setSoft
}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    soft_blockage [ord::dbu_to_microns [$west_box xMax]] $core_bottom \
        [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$west_box yMax]]
}
foreach row {0 2} {
    set west_box [[lindex $srams $row] getBBox]
    set east_box [[lindex $srams [expr {$row + 1}]] getBBox]
    soft_blockage [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$west_box yMin]] \
        [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$west_box yMax]]
    soft_blockage [ord::dbu_to_microns [$east_box xMax]] [ord::dbu_to_microns [$east_box yMin]] \
        $core_right [ord::dbu_to_microns [$east_box yMax]]
}

# Pins by edge
set next_position {}
foreach {edge layer fraction patterns} $pin_rows {
    set ports [ports_matching $patterns]
    if {![llength $ports]} {
        error "pins: no port matches $patterns"
    }
    set length [expr {$edge eq "west" ? $die_height : $die_width}]
    set start [expr {$fraction * $length}]
    if {[dict exists $next_position $edge]} {
        set start [expr {max($start, [dict get $next_position $edge])}]
    }
    set end [place_pin_row $ports $edge $start $pin_tracks $layer]
    if {$end > $length} {
        error "pins: the $edge edge is full at $end um"
    }
    dict set next_position $edge $end
}
foreach term [$block getBTerms] {
    set pins [$term getBPins]
    if {[$term getSigType] ni {POWER GROUND} && (![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE")} {
        error "pins: [$term getName] has no place on an edge"
    }
}

# Taps
# The kit wants a tap within 15 um of every cell; 14 um leaves room for rounding to sites. Row pieces
# shorter than 15 um (in the partition channels, beside the halos) get no tap, so they are removed to
# keep legalisation from putting cells there.
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 15
