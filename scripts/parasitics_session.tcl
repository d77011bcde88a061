# The session shared by the top's by-hand measurement scripts (wire_capacitance.tcl,
# clock_arrivals.tcl): the database MEASURE_DB, the slow corner's libraries with the tiles' views, the
# constraints with the tree built, and parasitics from one of three sources:
#   the global route's estimate (the default; the database must hold a global route),
#   a SPEF (MEASURE_SPEF=<file>),
#   the kit's extraction of the routed wires as in the finish stage (MEASURE_EXTRACT=1; BUILD_DIR
#   receives the SPEF), after the nets named like an instance are renamed as the route stage does at
#   its end, so that a snapshot of an unfinished route reads whole.
source flow/scripts/setup.tcl
read_db $::env(MEASURE_DB)
read_libraries
foreach name $blocks { read_liberty [block_view $name lib] }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(MEASURE_SPEF)]} {
    read_spef $::env(MEASURE_SPEF)
} elseif {[info exists ::env(MEASURE_EXTRACT)]} {
    source flow/scripts/net_names.tcl
    rename_colliding_nets
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/measure.spef
    read_spef $out/measure.spef
} else {
    if {![grt::have_routes]} { error "$::env(MEASURE_DB) holds no global route for the estimate" }
    source flow/scripts/clock_nets.tcl
    estimate_parasitics -global_routing
}
sta::worst_slack_cmd max
