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
# The stacks from the M5 straps up to M8 in the spine and over the SRAMs have one cut on each layer; the
# tiles' stacks, which carry their current, keep full arrays. Over the SRAMs M6 is the only horizontal
# layer, and every pad taller than a wire closes M6 tracks: the kit's spacing table asks 72 nm from a
# shape over 32 nm wide. Full arrays (seven rows, pads 500 to 522 nm tall) left the route of c71a47f's
# stages 1,373 M6 markers over the west SRAMs; two rows with the pads on the M6 grid left 22 (route of
# c6ecacf, runs/top_fixed_port.rst), but set the two V5 cuts 32 nm apart (the deck wants 33) and the V7
# cuts 9 nm from the M7 pad's end (11 wanted): 1,783 and 1,780 sign-off markers. Two rows off the M6 grid
# (5b0f2bc) passed the deck, but their 132 nm pads, 18 nm off the tracks, each closed five M6 tracks by that table, and
# the route of 6e8597a kept 732 markers over the west SRAMs, 615 of them on M6
# (runs/top_two_session_route.rst). Now each stack has one cut a layer, with its V5 and V6 cuts on an M6
# track and M7 track (-ongrid), and reshape_single_cut_stacks (supply_stacks.tcl) redraws pdngen's
# minimum-area patches as one-track pads: each stack closes one M6 track. The drop through one cut
# instead of two at these stacks (one each 5.4 by 3.6 um) has not been measured; the sign-off drop check
# judges it.
add_pdn_connect -grid core -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078 -max_rows 1 \
    -ongrid {M6 M7}
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch 0.114

# tiles: their own M5 supply pins, reached from the mesh
define_pdn_grid -name tiles -macro -cells $blocks -voltage_domains CORE
add_pdn_connect -grid tiles -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078

# SRAMs: their M4 supply pins, crossed by the spine straps
define_pdn_grid -name srams -macro -cells $macros -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
add_pdn_connect -grid srams -layers [list $strap_layer $mesh_lower] -cut_pitch 0.078 -max_rows 1 \
    -ongrid {M6 M7}

pdngen
source flow/scripts/supply_stacks.tcl
reshape_single_cut_stacks
puts "single-cut supply stacks checked: [check_single_cut_stacks]"
global_connect

write_db $out/3_pdn.odb
