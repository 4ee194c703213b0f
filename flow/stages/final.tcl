# Fill, the final database and its views, and timing on extracted parasitics at every corner
source flow/lib/openroad.tcl

read_kit $corners
open_stage 5_2_route

# Decap cells beside a padded cell
# The decap cells went in before routing and may abut a padded cell (and2_0 has npc 0.16 um inside its left
# edge, which breaks npc.2 against a decap cell's npc). They have no signal pins, so they are taken out and
# the fill cells below, which have no npc, take their place.
set block [ord::get_db_block]
set by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set beside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $padded_cells} continue
    set box [$inst getBBox]
    if {![dict exists $by_row [$box yMin]]} continue
    foreach item [dict get $by_row [$box yMin]] {
        lassign $item left right decap
        if {$right == [$box xMin] || $left == [$box xMax]} {
            dict set beside [$decap getName] $decap
        }
    }
}
dict for {name decap} $beside {
    odb::dbInst_destroy $decap
}
set removed [dict size $beside]
puts "final: $removed decap cells beside padded cells replaced by fill"

filler_placement -prefix FILL_ $fill_cells
connect_supplies
check_placement -verbose
check_supplies placed

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Parasitics from the kit's calibre rules, one extraction a corner
define_process_corner -ext_model_index 0 X
foreach corner $corners {
    extract_parasitics -ext_model_file [extraction_rules $corner]
    write_spef $build/6_final_$corner.spef
}
# A load set after the parasitics is timed wrongly until they are read again, so they are read on both sides
# of the constraints.
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::build/6_final_$corner.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_constraints func
read_parasitics

report_clock_tree 6_final_clock
report_stage 6_final 1

# Router markers and antennas
set markers 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
    set file [open $build/reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set antennas [check_antennas -report_file $build/reports/6_final_antennas.txt]
set line "$block_name 6_final: router markers $markers, antenna violations $antennas"
puts $line
set report [open $build/reports/6_final.txt a]
puts $report $line
close $report
