# Clock nets over the slew target
#
# The trunk's tap nets carry a column's gates, tiles and SRAMs on one buffer, and the tree builder's
# nets below the gates span up to 140 um where a gate's registers lie spread over the island, so that on
# the global route 185 clock pins read over 60 ps at the typical corner, up to 189 ps at the gate
# buffers' inputs (runs/top_backend.rst). A net whose slowest load is over the target gets a buffer for
# each half of its loads, split along the longer side and placed at the half's middle (halfway to a
# load that stands alone). That adds a stage below the net, which the branch balance evens out. A twin
# of the driver fed from the same net, tried first, kept the stage count but lengthened the nets above
# it, which went over in turn.

namespace eval clock_split {
    variable count 0
}

# worst slew at a net's loads, in ps, from the timer's pins
proc clock_split::load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set pin [::clock_balance::timer_pin $iterm]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {![string is double -strict $slew]} {
                error "clock_split: no slew at [::clock_balance::timer_name $iterm]"
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# the loads' middle, in database units
proc clock_split::centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# splits one net; returns the number of buffers placed
proc clock_split::split {net buffer_cell} {
    variable count
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {![llength $loads]} { return 0 }
    if {$driver ne {}} {
        lassign [$driver getAvgXY] found driver_x driver_y
    } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found driver_x driver_y
    }

    # halves along the longer side of the loads' box, or a lone load
    if {[llength $loads] == 1} {
        set groups [list $loads]
    } else {
        set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
        set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
        }} $axis] $loads]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    # a group's buffer at its middle, or halfway to a lone load, since at the load it would leave the
    # whole wire on the net above
    foreach part $groups {
        lassign [centre $part] x y
        if {[llength $part] == 1} {
            set x [expr {round(($x + $driver_x) / 2.0)}]
            set y [expr {round(($y + $driver_y) / 2.0)}]
        }
        set pins [lmap iterm $part { ::clock_balance::timer_pin $iterm }]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_split_$count -net_name clock_split_net_$count
        # (the command appends a number to the names that it is given, so the net is found by a load)
        [[lindex $part 0] getNet] setSigType CLOCK
        incr count
    }
    return [llength $groups]
}

# Rounds of splits until no buffer's net is over target_ps, with estimate (a command) run after each.
# Writes the rounds to report_file and returns the nets still over the target.
proc clock_split {target_ps buffer_cell max_rounds estimate report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    sta::worst_slack_cmd max
    for {set round 1} {$round <= $max_rounds + 1} {incr round} {
        set over {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} { continue }
            set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : 1} }]]
            if {$loads == 0} { continue }
            set slew [::clock_split::load_slew $net]
            if {$slew > $target_ps} { lappend over [list $net $slew] }
        }
        set split 0
        if {$round <= $max_rounds} {
            foreach entry $over {
                incr split [::clock_split::split [lindex $entry 0] $buffer_cell]
            }
        }
        puts $report [format "round %d: %d clock nets over %.0f ps, %d buffers placed" $round [llength $over] $target_ps $split]
        flush $report
        if {$split == 0} { break }
        {*}$estimate
        # slews read by pin are not brought up to date by themselves
        sta::worst_slack_cmd max
    }
    foreach entry [lsort -real -decreasing -index 1 $over] {
        lassign $entry net slew
        puts $report [format "left over: %-48s %6.1f ps" [$net getName] $slew]
    }
    close $report
    return [lmap entry $over { [lindex $entry 0] getName }]
}

# Every clock pin at most limit_ps, or an error naming the worst. The tree builder once cloned a clock
# gate and left the clone's 128 registers on one net without a tree (599 ps), which no repair mends.
proc check_clock_slew {limit_ps} {
    sta::worst_slack_cmd max
    set count 0
    set over {}
    foreach pin [get_pins -of_objects [get_cells *]] {
        if {![sta::is_clock $pin]} { continue }
        incr count
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            error "no slew at clock pin [get_full_name $pin]"
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $limit_ps} { lappend over [list $slew [get_full_name $pin]] }
    }
    if {$count == 0} {
        error "no clock pin was found"
    }
    if {[llength $over]} {
        lassign [lindex [lsort -real -decreasing -index 0 $over] 0] worst name
        error [format "%d of %d clock pins over the clock slew limit of %s ps, worst %.1f ps at %s" \
            [llength $over] $count $limit_ps $worst $name]
    }
    return $count
}
