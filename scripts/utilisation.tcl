# Utilisation of a database: cells, taps and macros over the core, without fill and decap
# DB=build/correlator/2_floorplan.odb openroad -no_init -exit scripts/utilisation.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match *tapvpwrvgnd* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match *__fill_* $name] || [string match *__decap_* $name] || [string match *__fakediode* $name]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0 || !$cells} {
    error "utilisation: $::env(DB) has no core or no cells"
}
puts [format "UTILISATION %.4f cells %d %.0f taps %.0f macros %.0f core %.0f" \
    [expr {($cell_area + $tap_area + $macro_area) / $core_area}] $cells $cell_area $tap_area $macro_area $core_area]
