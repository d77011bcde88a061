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
# The lower mesh layer's straps sit a quarter pitch on either side of the tiles' supply pin centres, VSS
# above and VDD below. The static drop analysis feeds a hardened block's current in at the middle of each
# of its pin shapes, and the tile's pins are M5 straps of 0.12 um (3.9 ohm/um), so the drop at a tile is
# mostly the way along its pins from their middle to the nearest stack. With 1.6 um straps at 21.6 um it
# read 2.55% on VDD against the 2% limit; with these straps, on the same floorplan with only the macros'
# power and the cells' spread by area, 1.19% on VDD and 1.13% on VSS (a trial run of this session's
# commit; its record is in runs/). The pitch is the one nearest mesh_lower_pitch that divides the
# distance between the two rows' pin centres, so that both rows see the straps alike.
proc tile_pin_rows {} {
    global blocks
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $blocks [[$inst getMaster] getName]] < 0} {
            continue
        }
        set found 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER"} {
                set box [$iterm getBBox]
                lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
                set found 1
            }
        }
        if {!$found} {
            error "[$inst getName] has no power pin"
        }
    }
    return [lsort -integer -unique $rows]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_rows [tile_pin_rows]
set target [expr {round($mesh_lower_pitch * $dbu)}]
if {[llength $pin_rows] == 1} {
    set lower_pitch $target
} elseif {[llength $pin_rows] == 2} {
    set span [expr {[lindex $pin_rows 1] - [lindex $pin_rows 0]}]
    set count [expr {max(1, round(double($span) / $target))}]
    if {$span % $count != 0} {
        error "the tiles' pin rows lie $span database units apart, which $count straps do not divide"
    }
    set lower_pitch [expr {$span / $count}]
} else {
    error "the tiles' pin centres stand in [llength $pin_rows] rows, not one or two: $pin_rows"
}
set core_low [[[ord::get_db_block] getCoreArea] yMin]
set lower_offset [expr {([lindex $pin_rows 0] + $lower_pitch / 4 - $core_low) % $lower_pitch}]
set lower_pitch [expr {double($lower_pitch) / $dbu}]
set lower_offset [expr {double($lower_offset) / $dbu}]
puts [format "mesh: %s straps of %.3f um at a %.3f um pitch, offset %.3f um" $mesh_lower $mesh_lower_width \
    $lower_pitch $lower_offset]
add_pdn_stripe -grid core -layer $mesh_lower -width $mesh_lower_width -starts_with GROUND \
    -spacing [expr {$lower_pitch / 2 - $mesh_lower_width}] -pitch $lower_pitch -offset $lower_offset
add_pdn_stripe -grid core -layer $mesh_upper -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer]

# The default via arrays break the deck's cut spacing on V6 and V8, so the stacks to the mesh and the
# mesh vias get the pitches that pass.
# The stacks from the M5 straps up to M8 in the spine and over the SRAMs keep two cut rows; the tiles'
# stacks, which carry their current, keep full arrays. With full arrays (seven rows) each stack left M6
# pads 500 to 522 nm tall, so each pair of M8 straps took 9 to 10 of the M6 tracks under it at every M5
# strap. Over the SRAMs M6 is the only horizontal layer, and the route of c71a47f's stages kept 1,373 M6
# markers there after ten passes, 288 of them between signal wires and those pads; with two rows the
# route of c6ecacf kept 22 M6 markers west of the island (runs/top_fixed_port.rst). A by-hand drop trial
# on c71a47f's placement gave the worst SRAM 0.51% and the worst cell 0.57% with two rows (0.33% and
# 0.40% with full arrays), the tiles unchanged at 1.19% (runs/top_mesh.rst).
# Only the M7 pads are put on the M7 tracks (-ongrid M7), 32 nm wide. With the M6 pads on the M6 tracks
# too, pdngen set the two V5 cuts on adjacent M6 tracks, 32 nm apart against the deck's 33 nm, and moved
# the M6-to-M7 via 2 nm off the M7-to-M8 via, so that the V7 cuts kept 9 nm of M7 at one end against
# 11 nm; the sign-off run of c6ecacf's layout found 1,783 and 1,780 such markers. Without it the V5 cuts
# stand at the 78 nm cut pitch (46 nm apart), and the V6 and V7 cuts share their centres, so that the M6
# to M7 via's M7 pad holds 11 nm beyond the V7 cuts at both ends (the kit's LEF gives V7 no enclosure).
set mesh_stack_rows 2
add_pdn_connect -grid core -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078 -max_rows $mesh_stack_rows \
    -ongrid {M7}
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch 0.114

# tiles: their own M5 supply pins, reached from the mesh
define_pdn_grid -name tiles -macro -cells $blocks -voltage_domains CORE
add_pdn_connect -grid tiles -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078

# SRAMs: their M4 supply pins, crossed by the spine straps
define_pdn_grid -name srams -macro -cells $macros -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
add_pdn_connect -grid srams -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078 -max_rows $mesh_stack_rows \
    -ongrid {M7}

pdngen
global_connect

write_db $out/3_pdn.odb
