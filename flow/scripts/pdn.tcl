source flow/scripts/setup.tcl
read_db $out/2_2_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps and supply pins on the top layer
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid core -layers [lrange $rail_layers 0 1]
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer]
pdngen

write_db $out/3_pdn.odb
