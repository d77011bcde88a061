source flow/scripts/setup.tcl
read_db $out/2_2_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, spine straps on M5 and the mesh, with the supply pins on the mesh's top layer
lassign $mesh_layers mesh_lower mesh_upper
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_upper
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
foreach layer $mesh_layers {
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
        -offset [expr {$mesh_pitch / 4}]
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer]

# The default via arrays break the deck's cut spacing on V6 and V8, so the stacks to the mesh and the
# mesh vias get the pitches that pass.
add_pdn_connect -grid core -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch 0.114

# tiles: their own M5 supply pins, reached from the mesh
define_pdn_grid -name tiles -macro -cells $blocks -voltage_domains CORE
add_pdn_connect -grid tiles -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078

# SRAMs: their M4 supply pins, crossed by the spine straps
define_pdn_grid -name srams -macro -cells $macros -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
add_pdn_connect -grid srams -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078

pdngen
global_connect

write_db $out/3_pdn.odb
