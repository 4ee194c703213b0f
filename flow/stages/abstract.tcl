# Abstract views of a hardened block: its LEF, or its Liberty at one corner
source flow/lib/openroad.tcl

set source $::env(SOURCE)

if {$::env(VIEW) eq "lef"} {
    read_kit
    open_stage $source

    # The block owns every routing layer up to its top one over its whole area, routed yet or not.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech [ord::get_db_tech]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        if {[$layer getName] eq $max_routing_layer} break
    }
    write_abstract_lef -bloat_occupied_layers $build/$block_name.lef
    set line "$block_name abstract_lef: $build/$block_name.lef from $source"
} else {
    set corner $::env(CORNER)
    read_kit $corner
    open_stage $source

    set ::timing_view 1
    read_constraints func
    set_routing_rc
    estimate_parasitics -placement
    write_timing_model -library_name ${block_name}_$corner -cell_name $top $build/${block_name}_$corner.lib
    set line "$block_name abstract_$corner: $build/${block_name}_$corner.lib from $source"
}

puts $line
set report [open $build/reports/abstract_[expr {$::env(VIEW) eq "lef" ? "lef" : $::env(CORNER)}].txt w]
puts $report $line
close $report
