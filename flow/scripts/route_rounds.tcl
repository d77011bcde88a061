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
# stopped. The pins stand in reports/<name>_stripped_pins.txt.
# A pass can also stop with DRT-0206, the router's connectivity check after a pass: the ECO route of
# fe31e28's build stopped so on nets of the ECO's delay cells (runs/top_cluster_build.rst). The router
# writes its routes to the database before that error, and names each broken net only on the session's
# standard output ("checkConnectivity break, net <name>"), not through its logger, so the names are read
# from the file that the standard output goes to (the stage's log under make), from where that file
# stood when the pass began. Those nets lose their wires and the router starts again as after DRT-1231;
# the nets stand in reports/<name>_stripped_nets.txt. A DRT-0206 stop whose nets cannot be read, any
# other stop, or more than route_pin_restarts stops of both kinds, ends the stage with an error.
set route_pin_restarts 6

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
    file delete $out/reports/${name}_stripped_pins.txt $out/reports/${name}_stripped_nets.txt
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
                puts [format "route round %d offset %d: stopped by %s after %d s" $round $offset [stop_text $pin] \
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
# Returns the stop of route_step (the router's state is then written back by route_restart) or "", and
# the pass's length in seconds.
proc route_start {name} {
    global out route_shape_cost
    set maze [expr {$name eq "route" ? "maze" : "${name}_maze"}]
    detailed_route -single_step_dr -output_drc $out/reports/${name}_drc.rpt -drc_report_iter_step 1 \
        -output_maze $out/logs/$maze.log -verbose 1
    set start [clock seconds]
    set pin [route_step $name 7 0 3 $route_shape_cost 0 $route_shape_cost 0.95 3 1]
    set incremental [expr {[clock seconds] - $start}]
    if {$pin ne ""} {
        puts [format "route incremental pass: stopped by %s after %d s" [stop_text $pin] $incremental]
    } else {
        puts [format "route incremental pass: %d violations, %d s" [drt::detailed_route_num_drvs] $incremental]
    }
    return [list $pin $incremental]
}

# route_start until its incremental pass ends, with route_restart after each DRT-1231 or DRT-0206 stop
# (counted in the caller's variable); returns the incremental pass's length in seconds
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
# returns "" after a pass that ended, {pin <instance/pin>} after a DRT-1231 stop and {nets <names>} after
# a DRT-0206 stop; any other stop is an error
proc route_step {name args} {
    global out
    set file $out/logs/${name}_pass.txt
    file delete $file
    set output [standard_output_file]
    set output_start [file size $output]
    if {[catch {tee -file $file [list drt::step_dr {*}$args]} message]} {
        set text [expr {[file exists $file] ? [read_file $file] : ""}]
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            return [list pin $pin]
        }
        if {[regexp {DRT-0206\]} "$text $message"]} {
            flush stdout
            set nets [broken_nets [read_file $output $output_start]]
            if {$nets eq ""} {
                error "route pass stopped on DRT-0206, and no broken net was found in $output"
            }
            return [list nets $nets]
        }
        error "route pass stopped: $message"
    }
    return ""
}

# the file that this session's standard output goes to (the router's connectivity check writes there)
proc standard_output_file {} {
    set path [file readlink /proc/[pid]/fd/1]
    if {![file isfile $path]} {
        error "the standard output ($path) is not a file, so DRT-0206 stops could not be read"
    }
    return $path
}

# the nets that the router's connectivity check names as broken, each once, in the order named
proc broken_nets {text} {
    set nets {}
    foreach {all net} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    return $nets
}

proc stop_text {stop} {
    lassign $stop kind items
    if {$kind eq "pin"} {
        return "DRT-1231 on $items"
    }
    return "DRT-0206 on [llength $items] nets ([lindex $items 0] first)"
}

# after a DRT-1231 or DRT-0206 stop: the router writes what it holds, and the pin's net, or the broken
# nets, lose their wires
proc route_restart {name stop count} {
    global out route_pin_restarts
    if {$count > $route_pin_restarts} {
        error "the route stopped on DRT-1231 or DRT-0206 more than $route_pin_restarts times (last by\
            [stop_text $stop])"
    }
    drt::step_end
    lassign $stop kind items
    if {$kind eq "pin"} {
        strip_pin $items
        set channel [open $out/reports/${name}_stripped_pins.txt a]
        puts $channel $items
        close $channel
        return
    }
    set channel [open $out/reports/${name}_stripped_nets.txt a]
    foreach net_name $items {
        strip_net $net_name
        puts $channel $net_name
    }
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

# a file's text, from the byte offset given
proc read_file {path {offset 0}} {
    set channel [open $path]
    seek $channel $offset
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

# one net, by the name that the router gives it: it loses its wires
proc strip_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "wires removed from [$net getName] (DRT-0206)"
}
