set level $::env(LEVEL)
set views $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/$level.tcl
set_thread_count 4

# The block's netlist has a port for each bit, so its pins are renamed to bus bits in a copy, and each
# corner is then written from that copy in a session of its own.
if {![info exists ::env(VIEW_CORNER)]} {
    read_db $::env(VIEW_SOURCE)
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set bit [string map {\\ {}} $name]
        if {$bit ne $name} {
            $bterm rename $bit
        }
    }
    write_db $views/$level.odb
    exit
}

set corner $::env(VIEW_CORNER)
read_db $views/$level.odb
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner $place_vts] [macro_libs $macros]] {
    read_liberty $lib
}

# write_timing_model counts an input's driving cell into every arc, so the views are written without it
set channel [open $sdc_file]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
set view_sdc $views/${level}_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $view_sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner ne "slow"} {
    exit
}

# every routing layer of the block is covered, placed or routed, so that the top routes only above it
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}
write_abstract_lef -bloat_occupied_layers $views/$level.lef
