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
    if {[info exists ::estimate_capacitance_scale]} {
        scale_layer_capacitance $::estimate_capacitance_scale
    }
}

# The level's factors on the platform's wire capacitance by layer (estimate_capacitance_scale in the
# settings), for the parasitic estimates of placement and global route; extraction does not read them.
proc scale_layer_capacitance {factors} {
    set channel [open $::kit_dir/setRC.tcl]
    set text [read $channel]
    close $channel
    foreach {layer factor} $factors {
        set pattern "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)"
        if {![regexp -line $pattern $text -> resistance capacitance]} {
            error "the platform's setRC.tcl sets no resistance and capacitance for $layer"
        }
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        puts [format "%s wire capacitance for the estimates: %.4g x %s" $layer $capacitance $factor]
    }
}
