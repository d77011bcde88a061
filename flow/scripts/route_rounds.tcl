# Going on with a detailed route from a snapshot, in rounds of repair passes, one pass at a time.
#
# The router's own schedule always starts at its first pass: on a database that is already routed its
# first three passes run in the incremental mode and the next ones repeat the costs of passes already run,
# so going on from the snapshot of pass 8 spends about nine passes (two hours and more over the top) before
# it reaches new costs (runs/top_backend.rst, "Snapshots of the detailed route"). Here the router is set up
# in its single-step mode (detailed_route -single_step_dr) and each pass is started with its own arguments
# (drt::step_dr): a pass rips up and reroutes the nets of each window that holds a violation (the router's
# DRC repair mode), over windows of seven global-route cells, the grid of windows shifted by one cell a
# pass, so that seven passes make a round. From round to round the cost of a violation, of a marked
# place and of a fixed shape rises, as the router's own schedule raises them in its later passes; the
# rounds are numbered from 1, the costs of passes 3 to 9 of the router's schedule.
#
# The single-step mode writes the routed database only at the end (drt::step_end), so the loop stops
# ahead of a pass that would end after the deadline (ROUTE_UNTIL, a time of day or 'YYYY-mm-dd HH:MM'),
# judged by the length of the pass before, and on a pass that leaves no violation.
#
# A pass can stop with DRT-1231 (a pin without an access point), on a pin whose net is routed: on the
# route of c6ecacf's edits it stopped the incremental pass once and the third repair pass once, and the
# passes before the stop were lost with it (runs/top_fixed_port.rst). Each pass therefore keeps its
# messages in a file of its own (logs/<name>_pass.txt); on such a stop the router writes what it holds
# (drt::step_end), the pin's net loses its wires (as with ROUTE_STRIP_PINS below), the router starts its
# single-step mode again with the incremental pass, and the rounds go on with the pass after the one that
# stopped. The pins stand in reports/<name>_stripped_pins.txt. Any other stop, or more than
# route_pin_restarts of these, ends the stage with an error.
set route_pin_restarts 4

# the router's base costs of a route shape and of a marked place
set route_shape_cost 8
set route_marker_cost 32

# by round: multiples of the shape cost for a violation, of the marker cost, of the shape cost for a
# fixed shape, the maze search's passes within a window and the decay of marked places
set route_round_costs {
    1 {1 1 2 8 0.95}
    2 {2 1 4 8 0.95}
    3 {4 1 10 8 0.95}
    4 {8 2 50 8 0.95}
    5 {16 4 50 8 0.95}
    6 {16 4 100 16 0.99}
    7 {32 8 100 32 0.999}
    8 {64 16 100 64 0.999}
}

# name: of the router's reports, reports/<name>_drc.rpt and logs/<name>_maze.log. Returns why the loop
# stopped (clean, deadline or last) and the last pass run, counted as the router's schedule counts its
# passes (round r, offset o is pass 3 + 7 (r - 1) - o; the incremental pass counts as the one before the
# first round's).
proc route_rounds {rounds until {name route}} {
    global out route_shape_cost route_marker_cost route_round_costs
    set deadline ""
    if {$until ne ""} {
        set deadline [clock scan $until]
    }
    foreach round $rounds {
        if {![dict exists $route_round_costs $round]} {
            error "no costs for route round $round"
        }
    }
    file delete $out/reports/${name}_stripped_pins.txt
    set restarts 0
    set incremental [route_begin $name restarts]
    set last $incremental
    set pass 1
    set stop ""
    set done [expr {2 + 7 * ([lindex $rounds 0] - 1)}]
    foreach round $rounds {
        lassign [dict get $route_round_costs $round] drc marker fixed maze decay
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
            if {$deadline ne "" && [clock seconds] + $last > $deadline} {
                set stop "deadline"
                break
            }
            set start [clock seconds]
            # ripup mode 0 is the router's DRC repair mode; the last argument leaves the guides free
            set pin [route_step $name 7 $offset $maze [expr {$drc * $route_shape_cost}] \
                [expr {$marker * $route_marker_cost}] [expr {$fixed * $route_shape_cost}] $decay 0 0]
            set done [expr {3 + 7 * ($round - 1) - $offset}]
            incr pass
            if {$pin ne ""} {
                puts [format "route round %d offset %d: stopped by DRT-1231 on %s after %d s" $round $offset $pin \
                    [expr {[clock seconds] - $start}]]
                if {$deadline ne "" && [clock seconds] + $incremental > $deadline} {
                    set stop "deadline"
                    break
                }
                route_restart $name $pin [incr restarts]
                set incremental [route_begin $name restarts]
                set last $incremental
                continue
            }
            set last [expr {[clock seconds] - $start}]
            set left [drt::detailed_route_num_drvs]
            puts [format "route round %d offset %d: %d violations, %d s" $round $offset $left $last]
            if {$left == 0} {
                set stop "clean"
                break
            }
        }
        if {$stop ne ""} {
            break
        }
    }
    puts "route rounds: $pass passes, stopped by [expr {$stop eq {} ? {the last round} : $stop}]"
    drt::step_end
    return [list [expr {$stop eq {} ? {last} : $stop}] $done]
}

# The router's single-step mode started on the database, and its incremental pass, which checks every
# window and leaves the violations for the rounds: the router holds no violations of a routed database
# when it starts, so a repair pass would find nothing to rip up (a first trial ended at once with none).
# Returns the pin of a DRT-1231 stop (the router's state is then written back by route_restart) or "",
# and the pass's length in seconds.
proc route_start {name} {
    global out route_shape_cost
    set maze [expr {$name eq "route" ? "maze" : "${name}_maze"}]
    detailed_route -single_step_dr -output_drc $out/reports/${name}_drc.rpt -drc_report_iter_step 1 \
        -output_maze $out/logs/$maze.log -verbose 1
    set start [clock seconds]
    set pin [route_step $name 7 0 3 $route_shape_cost 0 $route_shape_cost 0.95 3 1]
    set incremental [expr {[clock seconds] - $start}]
    if {$pin ne ""} {
        puts [format "route incremental pass: stopped by DRT-1231 on %s after %d s" $pin $incremental]
    } else {
        puts [format "route incremental pass: %d violations, %d s" [drt::detailed_route_num_drvs] $incremental]
    }
    return [list $pin $incremental]
}

# route_start until its incremental pass ends, with route_restart after each DRT-1231 stop (counted in
# the caller's variable); returns the incremental pass's length in seconds
proc route_begin {name count_var} {
    upvar $count_var count
    lassign [route_start $name] pin seconds
    while {$pin ne ""} {
        route_restart $name $pin [incr count]
        lassign [route_start $name] pin seconds
    }
    return $seconds
}

# one pass of the single-step mode (drt::step_dr's arguments), its messages kept in logs/<name>_pass.txt;
# returns the pin of a DRT-1231 stop, or ""; any other stop is an error
proc route_step {name args} {
    global out
    set file $out/logs/${name}_pass.txt
    file delete $file
    if {[catch {tee -file $file [list drt::step_dr {*}$args]} message]} {
        if {[file exists $file]
            && [regexp {DRT-1231\] Pin (\S+) does not have access point} [read_file $file] -> pin]} {
            return $pin
        }
        error "route pass stopped: $message"
    }
    return ""
}

# after a DRT-1231 stop: the router writes what it holds, and the pin's net loses its wires
proc route_restart {name pin count} {
    global out route_pin_restarts
    if {$count > $route_pin_restarts} {
        error "the route stopped on DRT-1231 more than $route_pin_restarts times (last on $pin)"
    }
    drt::step_end
    strip_pin $pin
    set channel [open $out/reports/${name}_stripped_pins.txt a]
    puts $channel $pin
    close $channel
}

# the rounds after the router's pass (or its equivalent) given, to the last round with costs
proc rounds_after {pass} {
    global route_round_costs
    set first [expr {max(1, ($pass + 1 - 3) / 7 + 1)}]
    set rounds {}
    foreach round [dict keys $route_round_costs] {
        if {$round >= $first} {
            lappend rounds $round
        }
    }
    return $rounds
}

# the latest snapshot in a folder, of the router's schedule (drt_iter<pass>.odb) or of the rounds
# (rounds_pass<pass>.odb), with its pass; "" when there is none
proc latest_route_snapshot {folder} {
    set latest ""
    set latest_pass -1
    foreach file [glob -nocomplain -directory $folder drt_iter*.odb rounds_pass*.odb] {
        if {![regexp {(?:drt_iter|rounds_pass)(\d+)\.odb$} $file -> pass]} {
            error "unread snapshot name $file"
        }
        if {$pass > $latest_pass} {
            set latest $file
            set latest_pass $pass
        }
    }
    return [list $latest $latest_pass]
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Going on from a routed database, the router's incremental pass can stop with DRT-1231 (a pin without
# access point): from the snapshot of the tenth pass of 603dc1c's route it stopped after 12 minutes on a
# scan-enable pin whose net was routed and whose pin held a preferred access point in the database, and
# passed once that net's wires were removed. ROUTE_STRIP_PINS names a file of such pins, one instance/pin
# a line as the router's message names it; their nets lose their wires here and are routed anew from
# their guides.
proc strip_pin_wires {} {
    if {![info exists ::env(ROUTE_STRIP_PINS)] || $::env(ROUTE_STRIP_PINS) eq ""} {
        return
    }
    set channel [open $::env(ROUTE_STRIP_PINS)]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        set line [string trim $line]
        if {$line ne ""} {
            strip_pin $line
        }
    }
}

# one pin, instance/pin as the router's message names it: its net loses its wires
proc strip_pin {line} {
    set block [ord::get_db_block]
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        error "no instance for the pin $line"
    }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no connected pin $line"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "wires removed from [$net getName] (pin $line)"
}
