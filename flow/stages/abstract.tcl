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
    write_abstract_lef -bloat_occupied_layers $build/$block_name.lef.new

    # The abstract has no antenna figures, so the top would see its wires into the block as unprotected and
    # its wires out of it as undriven. Each pin gets those of the block's own port buffer (buf_4): gate area
    # on inputs, diffusion area on outputs, as the kit's LEF gives them.
    set gate_area 0.2475
    set diffusion_area 0.891
    set file [open $build/$block_name.lef.new]
    set lines [split [read $file] \n]
    close $file
    set file [open $build/$block_name.lef.new w]
    foreach line $lines {
        if {[string match "*DIRECTION INPUT ;*" $line]} {
            puts $file "    ANTENNAGATEAREA $gate_area ;"
        } elseif {[string match "*DIRECTION OUTPUT ;*" $line]} {
            puts $file "    ANTENNADIFFAREA $diffusion_area ;"
        }
        puts $file $line
    }
    close $file
    set view $build/$block_name.lef
    set line "$block_name abstract_lef: $view from $source"
} else {
    set corner $::env(CORNER)
    read_kit $corner
    open_stage $source

    # The routed block is timed on its extracted parasitics with its clock tree, the placed one on estimates.
    if {[file exists $build/${source}_$corner.spef]} {
        set ::clock_tree_built 1
        set ::timing_view 1
        read_constraints func
        read_spef $build/${source}_$corner.spef
    } else {
        set ::clock_tree_built [expr {[file exists $build/4_cts.odb] && $source ni {3_global_place 3_place}}]
        set ::timing_view 1
        read_constraints func
        set_routing_rc
        estimate_parasitics -placement
    }

    # Clock pin slew
    # The view's arcs have no input slew axis, so each clock pin gets the slew that its driver at the level
    # above delivers. Written from an ideal edge, the partition's clock-to-output arcs and clock tree latency
    # were 0.14 ns early at ss and 0.04 ns at ff (run partition-views-1).
    if {[info exists clock_pin_slew]} {
        foreach clock [all_clocks] {
            foreach pin [get_property $clock sources] {
                set_input_transition [dict get $clock_pin_slew $corner] [get_ports [get_full_name $pin]]
            }
        }
    }

    set view $build/${block_name}_$corner.lib
    write_timing_model -library_name ${block_name}_$corner -cell_name $top $view.new
    set line "$block_name abstract_$corner: $view from $source"
}

# A view is replaced only when it changes, so that a new fill or GDS of the block leaves the top's stages be.
if {[file exists $view] && ![catch {exec cmp -s $view.new $view}]} {
    file delete $view.new
    append line ", unchanged"
} else {
    file rename -force $view.new $view
}

puts $line
set report [open $build/reports/abstract_[expr {$::env(VIEW) eq "lef" ? "lef" : $::env(CORNER)}].txt w]
puts $report $line
close $report
