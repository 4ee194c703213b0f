# Correlator partition power grid
# met1 rails under the rows and met4 straps, which become the supply pins that the top joins from met5.

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name partition -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid partition -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid partition -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid partition -layers [list met1 $supply_pin_layer]

pdngen
