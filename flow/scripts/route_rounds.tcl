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

proc route_rounds {rounds until} {
    global out route_shape_cost route_marker_cost route_round_costs
    if {![info exists ::env(ROUTE_FROM)] || $::env(ROUTE_FROM) eq ""} {
        error "route rounds go on from a routed snapshot (ROUTE_FROM)"
    }
    set deadline ""
    if {$until ne ""} {
        set deadline [clock scan $until]
    }
    foreach round $rounds {
        if {![dict exists $route_round_costs $round]} {
            error "no costs for route round $round"
        }
    }
    detailed_route -single_step_dr -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 \
        -output_maze $out/logs/maze.log -verbose 1
    # The router holds no violations of the snapshot when it starts, so a repair pass would find nothing to
    # rip up (a first trial ended at once with none): the first pass is the router's incremental one, as
    # its own schedule starts on a routed database, which checks every window and leaves the violations
    # for the rounds.
    set start [clock seconds]
    drt::step_dr 7 0 3 $route_shape_cost 0 $route_shape_cost 0.95 3 1
    set last [expr {[clock seconds] - $start}]
    puts [format "route incremental pass: %d violations, %d s" [drt::detailed_route_num_drvs] $last]
    set pass 1
    set stop ""
    foreach round $rounds {
        lassign [dict get $route_round_costs $round] drc marker fixed maze decay
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
            if {$deadline ne "" && [clock seconds] + $last > $deadline} {
                set stop "deadline"
                break
            }
            set start [clock seconds]
            # ripup mode 0 is the router's DRC repair mode; the last argument leaves the guides free
            drt::step_dr 7 $offset $maze [expr {$drc * $route_shape_cost}] [expr {$marker * $route_marker_cost}] \
                [expr {$fixed * $route_shape_cost}] $decay 0 0
            set last [expr {[clock seconds] - $start}]
            set left [drt::detailed_route_num_drvs]
            puts [format "route round %d offset %d: %d violations, %d s" $round $offset $left $last]
            incr pass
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
}
