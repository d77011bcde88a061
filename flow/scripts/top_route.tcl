# The top's detailed route. It differs from the tile's (route.tcl, which every tile stage's stamp reads)
# in two ways: the clock nets keep the layers that the tree was built to and the global route used
# (clock_nets.tcl), not the settings' M5 to M7; and the router writes its violations after every pass, so
# that a run stopped before its end still shows where it stood (a trial route of the trunk's tree had
# 76,651 violations after its first pass, against 5,499 on the tile: runs/top_backend.rst).
source flow/scripts/setup.tcl
source flow/scripts/route_rounds.tcl
# ROUTE_FROM names a snapshot of an earlier run of this stage (below) to go on from; the router then
# starts from its wires (its incremental mode) instead of from the global route alone. With ROUTE_ROUNDS
# as well, the route goes on in rounds of repair passes of the project's own (route_rounds.tcl) instead of
# the router's whole schedule, whose first passes on a routed database change little.
#
# Without ROUTE_FROM the stage runs in two sessions (flow/top.mk). In the first (ROUTE_SCHEDULE_ONLY=1)
# the router's own schedule runs its passes 0 to route_schedule_passes from the global route, writing a
# snapshot after each, and the session ends. The second reads the last snapshot and goes on in rounds
# from it. On c6ecacf's stages the schedule's first two passes took 26 and 28 minutes (93,566 and 29,328
# violations), and the rounds after them, run in a new session from the second pass's snapshot, took the
# route to 980 violations in 99 minutes more, where the schedule's later passes on earlier stages had
# spent about two hours before they reached new costs (runs/top_fixed_port.rst, runs/top_backend.rst).
# Run in the same session as the schedule, the rounds' incremental pass took the route from 24,733
# violations after pass 2 to 48,889, and the first round's first pass left 29,473
# (runs/top_cluster_build.rst); why is not traced.
# The schedule ends after its pass 1, as on c6ecacf's stages: its pass 2 took 1,100 s for 27,891 to 24,733
# violations on fe31e28's stages, where the rounds' incremental pass and first repair pass from the pass 1
# snapshot of c6ecacf took 29,328 to 8,146 in 2,265 s, and the rounds that follow pass 1 or pass 2 are the
# same (rounds_after).
#
# Without ROUTE_FROM the stage also goes on by itself after a stop: a session ends at eight hours, and the
# top's route takes longer (ten passes took three hours on 603dc1c's stages). The stage keeps its
# snapshots with a copy of its stamp (route_snapshots/inputs.sha, the checksums of its inputs that make
# writes in 6_2_route.sha). Run again on the same inputs, it reads the latest snapshot, whether a pass of
# the router's schedule or a checkpoint of its own rounds, and goes on in rounds from the one after it
# to the last; on other inputs it starts over. ROUTE_UNTIL (a time of day) stops the rounds ahead of a
# pass that would end after it: the stage then writes a checkpoint and fails, to go on in the next run.
# With ROUTE_AT_DEADLINE=finish it writes the checkpoint (route_snapshots/rounds_pass<pass>.odb, under
# ROUTE_FROM too, so that a later run can name it there) and then ends as after the last round: antennas,
# names and fill, with the violations left standing in the router's report, so that the later stages and a
# sign-off run judge the layout as far as it was routed. A sign-off run of such a layout fails its routing,
# drc and lvs checks on those violations.
set snapshots $out/route_snapshots
set route_schedule_passes 1
set rounds ""
set schedule 0
set schedule_only [expr {[info exists ::env(ROUTE_SCHEDULE_ONLY)] && $::env(ROUTE_SCHEDULE_ONLY) eq "1"}]
if {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) ne ""} {
    if {$schedule_only} {
        puts "ROUTE_FROM names a routed snapshot; the schedule's session has nothing to do"
        exit
    }
    read_db $::env(ROUTE_FROM)
    strip_pin_wires
    if {[info exists ::env(ROUTE_ROUNDS)]} {
        set rounds $::env(ROUTE_ROUNDS)
    }
} else {
    if {[info exists ::env(ROUTE_ROUNDS)] && $::env(ROUTE_ROUNDS) ne ""} {
        error "route rounds go on from a routed snapshot (ROUTE_FROM)"
    }
    set resume ""
    set stamp $out/6_2_route.sha
    if {[file exists $stamp] && [file exists $snapshots/inputs.sha]
        && [read_file $stamp] eq [read_file $snapshots/inputs.sha]} {
        lassign [latest_route_snapshot $snapshots] resume pass
    }
    if {$resume ne "" && $schedule_only} {
        puts "the route has snapshots of these inputs up to $resume; the schedule's session has nothing to do"
        exit
    } elseif {$resume ne ""} {
        puts "going on from $resume (pass $pass of the router's schedule or its equivalent)"
        read_db $resume
        strip_pin_wires
        set rounds [rounds_after $pass]
        if {$rounds eq ""} {
            error "$resume ends the last round; nothing is left to run"
        }
    } else {
        file delete -force $snapshots
        file mkdir $snapshots
        if {[file exists $stamp]} {
            file copy $stamp $snapshots/inputs.sha
        }
        read_db $out/6_1_groute.odb
        set schedule 1
        set rounds [rounds_after [expr {$route_schedule_passes - 1}]]
    }
}
read_libraries
foreach name $blocks {
    read_liberty [block_view $name lib]
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Detailed routing starts only from a global route without overflow, which global_route itself refuses,
# and with setup nearly met.
if {![grt::have_routes]} {
    error "the database holds no global route"
}
estimate_parasitics -global_routing
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$slack < -$route_slack_floor} {
    error [format "setup slack at global route is %.1f ps, below the floor of -%s ps" $slack $route_slack_floor]
}

# detailed route
source flow/scripts/clock_nets.tcl
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock [lindex $tree_clock_layers 0]-[lindex $tree_clock_layers end]
# the router takes its layers from set_routing_layers (its own layer options are refused as deprecated)
# -drc_report_iter_step writes route_drc.rpt-<pass>.rpt only for passes after the first (FlexDR checks
# iter > 0); the debug group 'report' writes one after every pass, the first too.
set_debug_level DRT report 1
# The debug group 'snapshot' writes the routed database after every pass of the router's schedule
# (drt_iter<pass>.odb), so that a route cut off by the end of a session is not lost: a pass over the top
# takes 5 to 40 minutes.
if {$schedule} {
    file mkdir $snapshots
    detailed_route_debug -snapshot_dir $snapshots
    set_debug_level DRT snapshot 1
    detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 -output_maze $out/logs/maze.log \
        -verbose 1 -droute_end_iter $route_schedule_passes
    set_debug_level DRT snapshot 0
    if {$schedule_only} {
        puts "the schedule's passes 0 to $route_schedule_passes are in $snapshots; the rounds go on in a session of their own"
        exit
    }
}
if {$rounds ne ""} {
    set until [expr {[info exists ::env(ROUTE_UNTIL)] ? $::env(ROUTE_UNTIL) : ""}]
    set at_deadline [expr {[info exists ::env(ROUTE_AT_DEADLINE)] ? $::env(ROUTE_AT_DEADLINE) : "stop"}]
    if {$at_deadline ni {stop finish}} {
        error "ROUTE_AT_DEADLINE: $at_deadline is neither stop nor finish"
    }
    lassign [route_rounds $rounds $until] stop pass
    if {$stop eq "deadline"} {
        set from_snapshot [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) ne ""}]
        if {$at_deadline eq "finish"} {
            file mkdir $snapshots
            write_db $snapshots/rounds_pass$pass.odb
            puts "the route ends at ROUTE_UNTIL after the pass equivalent to $pass of the router's schedule\
                (ROUTE_AT_DEADLINE=finish); its violations stand in the report of its last pass"
        } else {
            # a checkpoint to go on from in the next run of the stage (ROUTE_FROM runs keep none)
            if {!$from_snapshot} {
                write_db $snapshots/rounds_pass$pass.odb
            }
            error "the route stopped ahead of ROUTE_UNTIL after the pass equivalent to $pass of the router's schedule"
        }
    }
} else {
    file mkdir $snapshots
    detailed_route_debug -snapshot_dir $snapshots
    set_debug_level DRT snapshot 1
    detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 -output_maze $out/logs/maze.log \
        -verbose 1
}
check_antennas -report_file $out/reports/antennas.txt

# nets named like an instance, which a SPEF reader takes for that instance's pins (net_names.tcl)
source flow/scripts/net_names.tcl
rename_colliding_nets

# a routed checkpoint ahead of fill, which can fail on a missing filler
write_db $out/6_2_route.odb

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out/6_2_route.odb
