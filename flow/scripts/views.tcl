source flow/scripts/setup.tcl
set corner $::env(VIEW_CORNER)
set views $out/views
file mkdir $views
read_db $out/6_final.odb

# ports as bus bits, as in the netlist of the level above
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set bit [string map {\\ {}} $name]
    if {$bit ne $name} {
        $bterm rename $bit
    }
}

# one corner a session, since with several the fast view takes the slow clock-to-output
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner $place_vts] [macro_libs $macros]] {
    read_liberty $lib
}
if {[info exists blocks]} {
    foreach name $blocks {
        read_liberty [block_view $name lib $corner]
    }
}
read_spef $out/6_final.spef

# write_timing_model counts an input's driving cell into every arc, so the views are written without it
set channel [open $sdc_file]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
set view_sdc $views/${design}_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner ne "slow"} {
    exit
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cover_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

# A level with a mesh has its supply pins on the mesh's top layer, and every layer below that is
# covered. The straps on the pin layer and the vias up to them leave this session's database, since
# the abstract covers every layer that holds a wire and would hide the pins under it.
if {[info exists mesh_layers]} {
    set pin_layer [lindex $mesh_layers end]
    set cover_level [expr {[[$tech findLayer $pin_layer] getRoutingLevel] - 1}]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                }
                if {[$layer getName] eq $pin_layer} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
}

# every routing layer up to the cover is covered, so that the level above routes only over it
set die [$block getDieArea]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $cover_level} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
