# The top's ECO on its routed database, judged on the kit's extraction of that database.
#
# On the snapshot of the tenth pass of 603dc1c's route, extracted, the route missed setup by 92.5 ps at SS
# (TNS -17.5 ns, most of it at the east SRAMs' write data), hold by 9.7 ps at SS and 22.7 ps at FF, and
# 355 pins stood over the slew limit at the two corners, on 61 nets driven by the global route stage's
# buffers; on that stage's own estimate the same repair had left setup at -5.5 ps and no slew miss
# (runs/top_eco.rst). The global route's estimate cannot judge these nets, so the ECO reads the layout's
# own extraction, in two parts:
#
# 1. Vt swaps. The kit's Vt flavours of a cell differ only in their implant layers (FOREIGN name and
#    LVTN/SLVTN shapes in the LEFs), so a swap keeps the footprint, the pins and every wire, and the
#    extraction stays true. The drivers of nets over the slew limit go to SLVT, then every cell on a
#    setup-failing path, in rounds; then cells on hold-failing paths go to RVT one at a time, each kept
#    only where setup does not get worse.
# 2. Cell edits, which need routing: nets still over the slew limit get a buffer (at the midpoint
#    toward their loads for a few loads, in front of the farther half of them for many), and endpoints
#    still under the hold margin get delay cells. Unchanged cells are locked while the new ones are
#    legalised, the touched nets lose their wires, the incremental global route gives them guides, and
#    the router goes on in its single-step mode: the incremental pass, then the rounds of repair passes
#    of route_rounds.tcl set by eco_route_rounds.
#
# ECO_FROM names the routed database (the route stage's by default; with ECO_PARTS=route alone, the edits'
# database below, 6_3_eco_edits.odb). ECO_PARTS lists the parts to run,
# "vt cells route" by default: "vt" alone leaves every wire as it is and writes 6_3_eco.odb at once, for
# a layout whose timing is to be judged without another routing pass; "vt cells" stops after the edits
# and their global route (6_3_eco_edits.odb), ahead of the detailed route. ECO_UNTIL (a time of day, or
# 'YYYY-mm-dd HH:MM') stops the repair rounds ahead of a pass that would end after it; the stage then ends
# as after its last round, with the violations left standing in the router's report of its last pass.
# "route" alone goes on from the edits' database, whose touched nets have lost their wires and hold the
# incremental global route's guides, so that a route that stopped (DRT-1231, a pin without an access
# point, with ROUTE_STRIP_PINS naming it) runs again without the swaps and edits being made again; the
# reports of the swaps and edits (eco_timing.txt, eco_changes.txt) are then those of the run that made them.
source flow/scripts/setup.tcl
set eco_from $out/6_2_route.odb
if {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""} {
    set eco_from $::env(ECO_FROM)
}
set eco_parts {vt cells route}
if {[info exists ::env(ECO_PARTS)] && $::env(ECO_PARTS) ne ""} {
    set eco_parts $::env(ECO_PARTS)
}
foreach part $eco_parts {
    if {$part ni {vt cells route}} {
        error "ECO_PARTS: unknown part $part (vt, cells, route)"
    }
}
set route_only [expr {$eco_parts eq "route"}]
if {$route_only && !([info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne "")} {
    set eco_from $out/6_3_eco_edits.odb
}
read_db $eco_from
set block [ord::get_db_block]
source flow/scripts/route_rounds.tcl
strip_pin_wires
source flow/scripts/net_names.tcl
rename_colliding_nets
source flow/scripts/top_groute_session.tcl
if {![grt::have_routes]} {
    error "$eco_from holds no global route"
}

# detailed route of the touched nets and repair passes around them, then antennas, names and fill
proc eco_route {} {
    global out min_routing_layer max_routing_layer tree_clock_layers eco_route_rounds fill_cells
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock [lindex $tree_clock_layers 0]-[lindex $tree_clock_layers end]
    set_debug_level DRT report 1
    set until [expr {[info exists ::env(ECO_UNTIL)] ? $::env(ECO_UNTIL) : ""}]
    lassign [route_rounds $eco_route_rounds $until eco_route] stop pass
    puts "ECO route: stopped by $stop after the pass equivalent to $pass of the router's schedule"
    check_antennas -report_file $out/reports/eco_antennas.txt
    rename_colliding_nets
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    write_db $out/6_3_eco.odb
}
if {$route_only} {
    eco_route
    exit
}

# The kit's extraction of the routed wires, as in the finish stage, for both corners. It runs in a
# session of its own on a copy of this database (extract_spef.tcl): in this session it would drop the
# router's patches, which the database written here and the ECO's route must keep. Run here, it left
# the trial ECO's route 431,756 violations a tenth of the way through its first pass.
write_db $out/eco_start.odb
exec env EXTRACT_DB=$out/eco_start.odb EXTRACT_SPEF=$out/eco_start.spef \
    openroad -no_init -exit flow/scripts/extract_spef.tcl >& $out/logs/eco_extract.log
file delete $out/eco_start.odb
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_start.spef
}

proc ps {value} {
    return [sta::time_sta_ui $value]
}
proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    if {$paths eq ""} {
        error "no $delay path at the $corner corner"
    }
    return [get_property [lindex $paths 0] slack]
}
# pins over the slew limit at either corner, read from the violator report
proc slew_violators {} {
    global out
    report_check_types -max_slew -violators -no_line_splits > $out/reports/eco_slew.txt
    set channel [open $out/reports/eco_slew.txt]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "unread line of the slew report: $line"
        }
    }
    close $channel
    return [lsort -unique $pins]
}
set timing_report [open $out/reports/eco_timing.txt w]
proc summary {tag} {
    global timing_report
    set line [format "%-28s setup %7.1f ps, TNS %9.1f ps; hold %6.1f ps at SS, %6.1f ps at FF; %d pins over the slew limit" \
        $tag [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
        [worst_slack min slow] [worst_slack min fast] [llength [slew_violators]]]
    puts $line
    puts $timing_report $line
    flush $timing_report
}
summary "extracted, before the ECO"

# instances on the worst paths to the endpoints that fail by the margin, collected before any edit,
# since an edit invalidates the paths found
proc path_instances {delay corner margin count} {
    set names {}
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count \
                      -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port]} {
                lappend names [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }
    return [lsort -unique $names]
}

# the cell's Vt flavour: returns the flavour it had, or "" when it has no such flavour or has it already
proc swap_vt {inst vt} {
    set ref [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $ref -> base old] || $old eq $vt} {
        return ""
    }
    set target [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
    if {$target eq ""} {
        return ""
    }
    replace_cell $inst [lindex $target 0]
    return $old
}

set changes [open $out/reports/eco_changes.txt w]
set swapped [dict create]
if {"vt" in $eco_parts} {
    # drivers of the nets over the slew limit, clock nets aside
    set count 0
    foreach name [slew_violators] {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[get_property $driver clocks] ne ""} {
                continue
            }
            set inst [get_cells -of_objects $driver]
            set old [swap_vt $inst SL]
            if {$old ne ""} {
                dict set swapped [get_full_name $inst] $old
                incr count
            }
        }
    }
    puts $changes "drivers of nets over the slew limit to SLVT: $count"
    summary "slew drivers to SLVT"

    # setup, in rounds, at the slow corner
    for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
        set count 0
        foreach name [path_instances max slow $eco_setup_margin 10000] {
            set inst [get_cells $name]
            set old [swap_vt $inst SL]
            if {$old ne ""} {
                if {![dict exists $swapped $name]} {
                    dict set swapped $name $old
                }
                incr count
            }
        }
        puts $changes "setup round $round, cells to SLVT: $count"
        summary "setup round $round"
        if {$count == 0} {
            break
        }
    }

    # hold: cells on hold-failing paths to RVT, each kept where setup neither falls below its worst so
    # far nor adds negative slack
    set names {}
    foreach corner {fast slow} {
        lappend names {*}[path_instances min $corner $eco_hold_margin 5000]
    }
    set setup [expr {min(0.0, [ps [sta::worst_slack_cmd max]])}]
    set tns [ps [sta::total_negative_slack_cmd max]]
    set count 0
    foreach name [lsort -unique $names] {
        set inst [get_cells $name]
        set old [swap_vt $inst R]
        if {$old eq ""} {
            continue
        }
        set now [ps [sta::worst_slack_cmd max]]
        set now_tns [ps [sta::total_negative_slack_cmd max]]
        if {$now < $setup - 0.05 || $now_tns < $tns - 0.05} {
            swap_vt $inst $old
        } else {
            if {![dict exists $swapped $name]} {
                dict set swapped $name $old
            }
            set setup [expr {min($setup, $now)}]
            set tns $now_tns
            incr count
        }
    }
    puts $changes "cells on hold-failing paths to RVT: $count"
    summary "hold cells to RVT"
    puts $changes "cells with a new Vt flavour: [dict size $swapped]"
}

if {"cells" ni $eco_parts} {
    close $changes
    close $timing_report
    write_db $out/6_3_eco.odb
    # the script runs at the top level of the session (openroad -exit), where 'return' is an error
    exit
}

# cell edits
# the cells and the pins of every signal net before the edits (eco_edits.tcl)
source flow/scripts/eco_edits.tcl
remove_fillers
set cells_before [eco_cells]
set pins_before [eco_net_pins]
global_route -start_incremental -resistance_aware

proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
        error "no database pin for [get_full_name $pin]"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "no shape for the pin [get_full_name $pin]"
    }
    return [list $x $y]
}
proc dbu_location {x y} {
    return [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}

# Setup: cells on the paths still failing by the setup margin after the swaps get the next larger drive
# of their own function and Vt, one cell at a time, each kept only where the worst setup slack rises and
# neither the total negative slack nor the worst hold slack at either corner falls. On c6ecacf's route
# one path stayed at -19.1 ps through the last two swap rounds, an SRAM output through a BUFx3 and a
# BUFx2 on long wires (runs/top_fixed_port.rst). Larger cells have other footprints, so they are
# legalised and their nets routed anew with the other edits. eco_size_rounds rounds, eco_size_paths
# endpoints a round, the next three larger drives tried for each cell.
set eco_size_rounds 3
set eco_size_paths 50
# the larger drives of a combinational cell, by name: lib cells of the same base name before the drive,
# the same Vt and the same pins, not barred by the settings' dont_use, by area (each name stands in the
# library of every corner, and the first library's cell stands for all, as in swap_vt)
proc first_lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}
proc larger_drives {inst} {
    global dont_use
    set ref [get_property $inst ref_name]
    if {![regexp {^(.+?)x(\d+(?:p\d+)?f?)_ASAP7_75t_(L|R|SL)$} $ref -> family drive vt]} {
        return {}
    }
    # flops, latches and clock gates keep their drive
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $family]} {
        return {}
    }
    set current [first_lib_cell $ref]
    set pins [lsort [lmap pin [get_lib_pins -of_objects $current] {get_property $pin name}]]
    set area [get_property $current area]
    set found [dict create]
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
        set name [get_property $cell name]
        if {[dict exists $found $name] || ![regexp "^${family}x\\d+(?:p\\d+)?f?_ASAP7_75t_$vt\$" $name]} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred || [get_property $cell area] <= $area
            || [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_property $pin name}]] ne $pins} {
            continue
        }
        dict set found $name [get_property $cell area]
    }
    set sorted [lsort -real -stride 2 -index 1 $found]
    return [dict keys $sorted]
}
set resized 0
for {set round 1} {$round <= $eco_size_rounds} {incr round} {
    set count 0
    foreach name [path_instances max slow $eco_setup_margin $eco_size_paths] {
        set inst [get_cells $name]
        set original [get_property $inst ref_name]
        set setup [ps [sta::worst_slack_cmd max]]
        set tns [ps [sta::total_negative_slack_cmd max]]
        set hold [expr {min([worst_slack min slow], [worst_slack min fast])}]
        set kept ""
        foreach cell [lrange [larger_drives $inst] 0 2] {
            replace_cell $inst [first_lib_cell $cell]
            if {[ps [sta::worst_slack_cmd max]] > $setup + 0.05 && [ps [sta::total_negative_slack_cmd max]] >= $tns - 0.05
                && min([worst_slack min slow], [worst_slack min fast]) >= $hold - 0.05} {
                set kept $cell
                break
            }
        }
        if {$kept eq ""} {
            replace_cell $inst [first_lib_cell $original]
        } else {
            puts $changes "resized $name: $original to $kept"
            incr count
        }
    }
    incr resized $count
    summary "sizing round $round (unrouted)"
    if {$count == 0} {
        break
    }
}
puts $changes "cells resized on setup-failing paths: $resized"

# Clock slew: the sign-off run of c6ecacf's layout found 3 clock pins over the 60 ps clock slew limit,
# which sign-off judges at TT (68.4 ps at m_axis_tuser_reg/CLK); at SS the same pins stood at 71 to 85 ps
# (the TT slew 0.80 to 0.86 of the SS slew). The ECO reads SS and FF, so a register clock pin over
# eco_clock_slew_ss at either has the driver of its net take the next larger drive (up to three tried),
# kept where the pin comes under that slew and neither the worst setup nor the worst hold slack at
# either corner falls below the lower of its value before and its margin.
set eco_clock_slew_ss 64
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew_ss} {
        lappend clock_pins $pin
    }
}
puts $changes "register clock pins over $eco_clock_slew_ss ps: [llength $clock_pins]\
    [lmap pin [lrange $clock_pins 0 9] {get_full_name $pin}]"
set count 0
foreach pin $clock_pins {
    if {[get_property $pin slew_max] <= $eco_clock_slew_ss} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        puts $changes "clock slew: [get_full_name $pin] left as it is ([llength $driver] drivers)"
        continue
    }
    set inst [get_cells -of_objects $driver]
    set original [get_property $inst ref_name]
    set setup_floor [expr {min([ps [sta::worst_slack_cmd max]], $eco_setup_margin)}]
    set hold_floor [expr {min([worst_slack min slow], [worst_slack min fast], $eco_hold_margin)}]
    set kept ""
    foreach cell [lrange [larger_drives $inst] 0 2] {
        replace_cell $inst [first_lib_cell $cell]
        if {[get_property $pin slew_max] <= $eco_clock_slew_ss && [ps [sta::worst_slack_cmd max]] >= $setup_floor - 0.05
            && min([worst_slack min slow], [worst_slack min fast]) >= $hold_floor - 0.05} {
            set kept $cell
            break
        }
    }
    if {$kept eq ""} {
        replace_cell $inst [first_lib_cell $original]
        puts $changes "clock slew: [get_full_name $pin] left at [format %.1f [get_property $pin slew_max]] ps\
            (driver [get_full_name $inst], $original)"
    } else {
        puts $changes "clock slew: [get_full_name $inst] $original to $kept for [get_full_name $pin]\
            ([format %.1f [get_property $pin slew_max]] ps)"
        incr count
    }
}
puts $changes "clock drivers resized: $count"
summary "clock drivers (unrouted)"

# slew: a buffer on each net still over the limit
set nets {}
foreach name [slew_violators] {
    lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]]
}
set count 0
foreach name [lsort -unique $nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [get_property $driver clocks] ne ""} {
        puts $changes "slew: net $name left as it is (driver [llength $driver], or a clock net)"
        continue
    }
    lassign [pin_xy $driver] dx dy
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        lassign [pin_xy $pin] x y
        lappend loads [list $pin [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
    set loads [lsort -real -index 1 $loads]
    if {[llength $loads] <= $eco_slew_few_loads} {
        set moved $loads
    } else {
        set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    }
    set sx 0.0
    set sy 0.0
    foreach load $moved {
        set sx [expr {$sx + [lindex $load 2]}]
        set sy [expr {$sy + [lindex $load 3]}]
    }
    set cx [expr {$sx / [llength $moved]}]
    set cy [expr {$sy / [llength $moved]}]
    if {[llength $loads] <= $eco_slew_few_loads} {
        set location [dbu_location [expr {($cx + $dx) / 2}] [expr {($cy + $dy) / 2}]]
    } else {
        set location [dbu_location $cx $cy]
    }
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins [lmap load $moved {lindex $load 0}] -location $location \
        -buffer_name eco_slew -net_name eco_slew_net
    incr count
}
puts $changes "slew buffers ($eco_slew_buffer): $count"
summary "slew buffers (unrouted)"

# hold: delay cells in front of the endpoints still under the margin, while the setup slack at the
# endpoint keeps the margin
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set count 0
set left {}
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set endpoints {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 -endpoint_path_count 1 \
                          -slack_max $eco_hold_margin] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
    }
    set endpoints [lsort -unique $endpoints]
    if {$endpoints eq ""} {
        break
    }
    set left {}
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin is_port]} {
            lappend left $name
            continue
        }
        if {[ps [get_property $pin slack_max]] < $eco_hold_setup_room} {
            lappend left $name
            continue
        }
        lassign [pin_xy $pin] x y
        insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location [dbu_location $x $y] \
            -buffer_name eco_hold -net_name eco_hold_net
        incr count
    }
    summary "hold round $round (unrouted)"
}
puts $changes "hold delay cells ($eco_hold_cell): $count"
puts $changes "hold endpoints left under the margin without setup room: [llength $left] [lrange $left 0 19]"

# New cells legalised around the locked others, and the touched nets' wires removed. The padding is the
# one that every other stage of the top legalises with (place_padding); without it a delay cell can be
# legalised abutting the flop whose hold it mends. The routes of c6ecacf's edits and of the build of
# fe31e28 stopped on DRT-1231 at SI and SE pins of scan flops (runs/top_cluster_build.rst); that the
# missing padding caused those stops is inferred, not traced.
set_placement_padding -global -left $place_padding -right $place_padding
eco_legalize $cells_before
lassign [eco_remove_touched_wires $cells_before $pins_before] touched removed
puts $changes "touched nets: $touched, wires removed: $removed"
global_route -end_incremental -resistance_aware -congestion_report_file $out/reports/congestion_eco.rpt
close $changes
close $timing_report
write_db $out/6_3_eco_edits.odb
if {"route" ni $eco_parts} {
    exit
}

eco_route
