source flow/scripts/setup.tcl
set corner $::env(VIEW_CORNER)
set views $out/views
file mkdir $views
read_db $out/6_final.odb

# ports as bus bits, as in the netlist of the top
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

# every routing layer of the tile is covered, so that the top routes only above it
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
