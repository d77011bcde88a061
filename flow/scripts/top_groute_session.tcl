# The session of the top's global route stages (top_groute.tcl, top_groute_repair.tcl), after the
# database is read: slow and fast corners with the tiles' own views, the constraints with the tree
# built, the test inputs free as in the clock tree stage, and the router's layers.
define_corners slow fast
source $kit_dir/liberty_suppressions.tcl
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner $place_vts] [macro_libs $macros]] {
        read_liberty -corner $corner $lib
    }
    foreach name $blocks {
        read_liberty -corner $corner [block_view $name lib $corner]
    }
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# test inputs free, as in the clock tree stage
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
set_max_transition $clock_slew_limit -clock_path [all_clocks]

# clock nets on the layers that the tree was built to (clock_nets.tcl), not the settings' M5 to M7
source flow/scripts/clock_nets.tcl
set clock_routing_layers [lindex $tree_clock_layers 0]-[lindex $tree_clock_layers end]
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# M6 over the SRAMs (sram_route_adjustments in the settings)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macros} { continue }
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    foreach {layer adjustment} $sram_route_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
}
