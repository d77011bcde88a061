# Scan-shift hold: delay cells on the scan inputs
#
# repair_timing -hold keeps a buffer only while the worst setup slack stays above the setup margin, so
# with setup still short it stops early: in the top's tree of 5b18a5e it stopped after 224 buffers at
# -102.3 ps (RSZ-0064). Letting it break setup (-allow_setup_violations) put four delay cells on SRAM
# write-data paths and took setup to -260.7 ps (runs/top_backend.rst). The misses that it leaves are
# mostly on scan inputs (SI, and the tiles' scan_in), where chain neighbours sit under different clock
# gates or in different levels; a path into SI
# runs from the neighbour's output straight into the next flop and has most of a period of setup slack,
# so a delay cell there costs no function path anything. Each round puts one delay cell in front of every
# scan input still short of the hold margin, until none is left or the rounds run out.
#
# Needs: the constraints, parasitics by the given estimate command, a placed design.

proc repair_shift_hold {hold_margin delay_cell max_rounds estimate report_file} {
    set report [open $report_file w]
    set total 0
    set rounds 0
    # the count after the last round is taken again, so that what is left is counted after its cells
    for {set round 1} {$round <= $max_rounds + 1} {incr round} {
        set pins {}
        set worst 0
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $hold_margin] {
            set pin [get_property $path endpoint]
            # a flop's scan input, or a tile's (its chain's first flop)
            if {[get_property $pin is_port] || ![regexp {/(SI|scan_in\[[0-9]+\])$} [get_full_name $pin]]} { continue }
            set slack [get_property $path slack]
            if {$slack < $worst} { set worst $slack }
            lappend pins $pin
        }
        puts $report [format "count %d: %d scan inputs below the %s ps hold margin, worst %.1f ps" $round \
            [llength $pins] $hold_margin $worst]
        flush $report
        if {[llength $pins] == 0 || $round > $max_rounds} { break }
        incr rounds
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            # (named here: without -buffer_name this build of insert_buffer crashed in makeNewName)
            insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name shift_hold_$total -net_name shift_hold_net_$total
            incr total
        }
        {*}$estimate
    }
    puts $report [format "%d delay cells (%s) in %d rounds, %d scan inputs left below the margin" $total \
        $delay_cell $rounds [llength $pins]]
    close $report
    return [llength $pins]
}
