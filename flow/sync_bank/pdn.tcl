# Top-level power grid
# met1 rails and met4 straps for the top's own cells, and met5 straps along the strip that feed the
# partitions' met4 pins and the SRAMs' met4 rings. The supplies arrive at the strip's west and east ends.

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width $rail_strap_width -pitch $rail_strap_pitch \
    -offset [expr {$rail_strap_pitch / 4}]

# met5 over the partition row
# With the default straps (1.6 um at 27.2 um, about 38 um of met5 per net across the row) the replay
# workload dropped 43 mV (2.4%) at mid-strip, fed from the ends. The drop scales with the inverse of
# the width, so 70 um per net brings it to about 24 mV (1.3%), inside the top's 2% with room for the
# band and the vias: seven 10 um straps per net over the row's height.
set partition_height [ord::dbu_to_microns [[[lindex [instances_of $partition] 0] getMaster] getHeight]]
set row_pitch [expr {floor($partition_height / $row_straps / 0.02) * 0.02}]
add_pdn_stripe -grid top -layer met5 -width $row_strap_width -pitch $row_pitch \
    -spacing [expr {round(100 * ($row_pitch / 2 - $row_strap_width)) / 100.0}] \
    -offset [expr {round(100 * ($row_pitch / 4 - $row_strap_width / 2)) / 100.0}] \
    -number_of_straps $row_straps -extend_to_boundary

# met5 over the band and the SRAM block
# Fewer and narrower straps leave tracks to the buses. They are spread evenly over the band's height,
# so that both nets cross every channel between the SRAM rows and the core's edges.
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set band_pitch [expr {floor(($core_height - $partition_height) / $band_straps / 0.02) * 0.02}]
add_pdn_stripe -grid top -layer met5 -width $band_strap_width -pitch $band_pitch \
    -spacing [expr {round(100 * ($band_pitch / 2 - $band_strap_width)) / 100.0}] \
    -offset [expr {round(100 * ($partition_height + $band_pitch / 4 - $band_strap_width / 2)) / 100.0}] \
    -number_of_straps $band_straps -extend_to_boundary

add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Partitions and SRAMs: their met4 supply pins are joined from the met5 straps above
define_pdn_grid -macro -name partitions -instances [lmap inst [instances_of $partition] {$inst getName}]
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -macro -name srams -instances [lmap inst [instances_of $sram] {$inst getName}] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# Over the partitions met5 is left to the power straps
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
foreach inst [instances_of $partition] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
