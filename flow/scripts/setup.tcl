set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/$level.tcl
set_thread_count 4

proc read_libraries {} {
    global place_vts macros kit_dir
    source $kit_dir/liberty_suppressions.tcl
    foreach lib [concat [cell_libs slow $place_vts] [macro_libs $macros]] {
        read_liberty $lib
    }
}

proc read_constraints {} {
    global sdc_file dont_use
    read_sdc $sdc_file
    set_dont_use $dont_use
    source $::kit_dir/setRC.tcl
}
