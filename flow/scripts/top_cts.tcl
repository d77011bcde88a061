source flow/scripts/setup.tcl
read_db $out/4_scan.odb
set_placement_padding -global -left $place_padding -right $place_padding
set block [ord::get_db_block]

# slow and fast corners, the tiles' own view at each
define_corners slow fast
source $kit_dir/liberty_suppressions.tcl
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner $place_vts] [macro_libs $macros]] {
        read_liberty -corner $corner $lib
    }
    foreach name $blocks {
        read_liberty -corner $corner [block_view $name lib $corner]
    }
}
read_constraints

# test inputs free, so that shift paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]

# The tree is built to the wire of the layers that the global route gives the clock nets (clock_nets.tcl)
source flow/scripts/clock_nets.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $tree_clock_layers 0]-[lindex $tree_clock_layers end]
set_wire_rc -clock -layers $tree_clock_layers
estimate_parasitics -placement

# the tiles' own insertion delay, midway between the shortest and longest clock path of the slow view
set channel [open [block_view [lindex $blocks 0] lib slow]]
set text [read $channel]
close $channel
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $text -> insertion($kind)]} {
        error "no $kind clock tree path in the tile's slow view"
    }
}
set tile_insertion [expr {($insertion(min) + $insertion(max)) / 2}]

# The trunk (clock_trunk.tcl): from the port to the die's middle, then an H-tree to a tap at each tile
# column's centre, along a line just north of the SRAM row. The tree builder builds only below the taps.
# Tiles, SRAMs and the clock gates of many registers hang from the net that feeds their column's tap, on
# buffers of their own: a tile's pin is to be early by the tile's insertion delay, and a gate of some
# hundred registers has a deep subtree of its own (in the first trial 198 ps below each spine drive gate of
# 768 registers and 210 ps below the result gate of 512, against 65 to 132 ps below the other gates). South tiles get a second buffer south of the SRAM
# row, since one buffer at the trunk would drive 130 um of wire.
source flow/scripts/clock_trunk.tcl
set micron [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set sram_top 0
set sram_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        set sram_top [expr {max($sram_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
        set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}
set trunk_y [expr {$sram_top + $macro_halo + 3.5}]
set south_y [expr {$sram_bottom - $macro_halo - 2.2}]
set trunk_arm 100
set early_gate_registers 128
set tap_xs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        lassign [[$inst findITerm $block_clock_pin] getAvgXY] found x y
        set x [format %.3f [ord::dbu_to_microns $x]]
        if {$x ni $tap_xs} { lappend tap_xs $x }
    }
}
set tap_xs [lsort -real $tap_xs]
lassign [clock_trunk::build $clock_net $clock_root_buffer $tap_xs $trunk_y $trunk_arm] sinks taps
set offsets {}
set early_gates 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    lassign [clock_trunk::nearest $taps $x] tap_x tap_net feed_net
    if {$master in $blocks} {
        set net [clock_trunk::buffer tile_clock $clock_root_buffer $tap_x $trunk_y $feed_net]
        if {$y < $south_y} {
            set net [clock_trunk::buffer tile_clock $clock_root_buffer $tap_x $south_y $net]
        }
        $iterm connect $net
        dict set offsets [$inst getName] $tile_insertion
    } elseif {$master in $macros} {
        set box [$inst getBBox]
        set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set side_x [expr {$x < $middle ? [ord::dbu_to_microns [$box xMin]] - 3 : [ord::dbu_to_microns [$box xMax]] + 3}]
        $iterm connect [clock_trunk::buffer sram_clock $clock_root_buffer $side_x $y $feed_net]
        dict set offsets [$inst getName] 0
    } elseif {[string match ICG* $master] &&
              [llength [[[$inst findITerm GCLK] getNet] getITerms]] > $early_gate_registers} {
        $iterm connect [clock_trunk::buffer gate_clock $clock_root_buffer $x $trunk_y $feed_net]
        incr early_gates
    } else {
        $iterm connect $tap_net
    }
}

# the tree below the taps and below every clock gate (a gate's net gets a tree only if listed)
set tree_nets {}
foreach tap $taps {
    lappend tree_nets [[lindex $tap 1] getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set_max_transition $clock_slew_limit -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [join $tree_nets " "] \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock nets split below the slew target, with room for the route's parasitics (clock_split.tcl)
source flow/scripts/clock_split.tcl
set clock_slew_target 45
clock_split $clock_slew_target $clock_root_buffer 4 {estimate_parasitics -placement} $out/reports/cts_split.txt

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# arrival of a rising clock edge at a pin, in ps at the slow corner
proc clock_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $found clk slow]} {
        error "no clock arrival at $pin"
    }
    return [sta::time_sta_ui [dict get $found clk slow]]
}

set report [open $out/reports/cts_macros.txt w]
puts $report [format "trunk along y %.2f um to %d taps, %d clock gates on buffers of their own, %d nets for the tree builder" \
    $trunk_y [llength $taps] $early_gates [llength $tree_nets]]
puts $report [format "before the balance: register mean arrival %.1f ps, tile insertion delay %.1f ps" \
    [mean_clock_arrival clk slow] $tile_insertion]
flush $report

# branch balance (clock_trunk.tcl), with the delay buffer of the settings and its delay at the slow corner
clock_balance $clock_net $offsets $clock_delay_buffer $clock_root_buffer 24 4 {estimate_parasitics -placement} $out/reports/cts_balance.txt
set register_arrival [mean_clock_arrival clk slow]
puts $report [format "after the balance: register mean arrival %.1f ps" $register_arrival]
flush $report

# port registers at the mean arrival
# Sign-off holds the registers on port paths near the mean clock arrival. The tree builder leaves some of
# them on long leaves (the east-edge output registers arrived up to 138 ps late), so each register on a port
# path that is more than port_skew_bound from the mean moves to the clock net of the same gating, within
# port_reach, whose driver's arrival plus a leaf estimate (port_leaf_delay and port_leaf_slope per um) is
# nearest the mean. All moves are made together and timed once; a move that doesn't bring its register
# nearer is undone, and the rest timed again. Gated registers keep their gate: a net counts only if the
# first clock gate above it is the register's own.
set port_skew_bound 20
set port_reach 200
set port_leaf_delay 15
set port_leaf_slope 0.1
source flow/scripts/clock_nets.tcl
proc register_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
    }
    return {}
}
sta::worst_slack_cmd max
set port_registers {}
# the data ports of the function; the test ports are held by case analysis there
# (port objects, not names, since a bus bit's brackets read as a pattern)
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} { lappend data_outputs $port }
}
set port_pins {}
foreach port $data_outputs {
    foreach path [find_timing_paths -to $port -group_path_count 100 -endpoint_path_count 100] {
        lappend port_pins [get_property $path startpoint]
    }
}
foreach port $data_inputs {
    foreach path [find_timing_paths -from $port -group_path_count 10000 -endpoint_path_count 1] {
        lappend port_pins [get_property $path endpoint]
    }
}
# (the database keeps a bus bit's brackets escaped in instance names, so the timer's instance is mapped
# to the database's, not looked up by its printed name, which missed every register of the 64-bit buses)
foreach pin $port_pins {
    if {[get_property $pin is_port]} { continue }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq {} || [[$inst getMaster] getType] ne "CORE"} { continue }
    set clock_pin [register_clock_pin $inst]
    if {$clock_pin ne {} && $clock_pin ni $port_registers} { lappend port_registers $clock_pin }
}
# clock nets with their gate, the arrival at their driver and the driver's place
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq {} || [[[$driver getInst] getMaster] getType] ne "CORE"} { continue }
    lassign [$driver getAvgXY] found x y
    lappend clock_nets [list $net [gate_above $net] [clock_arrival [pin_name $driver]] $x $y]
}
set port_report [open $out/reports/cts_ports.txt w]
puts $port_report [format "register mean arrival %.1f ps, %d port registers, bound %d ps, reach %d um" \
    $register_arrival [llength $port_registers] $port_skew_bound $port_reach]
set port_moves {}
foreach clock_pin $port_registers {
    set name [pin_name $clock_pin]
    set arrival [clock_arrival $name]
    if {abs($arrival - $register_arrival) <= $port_skew_bound} {
        puts $port_report [format "%-40s arrival %6.1f ps" $name $arrival]
        continue
    }
    # the net of the same gate, within reach, whose driver's arrival plus the leaf estimate is nearest the mean
    set old_net [$clock_pin getNet]
    set gate [gate_above $old_net]
    lassign [$clock_pin getAvgXY] found x y
    set best {}
    foreach entry $clock_nets {
        lassign $entry net net_gate net_arrival net_x net_y
        if {$net_gate ne $gate || $net eq $old_net} { continue }
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($micron)}]
        if {$distance > $port_reach} { continue }
        set leaf [expr {$port_leaf_delay + $port_leaf_slope * $distance}]
        set miss [expr {abs($net_arrival + $leaf - $register_arrival)}]
        if {$best eq {} || $miss < [lindex $best 1]} { set best [list $net $miss $distance] }
    }
    if {$best eq {}} {
        puts $port_report [format "%-40s arrival %6.1f ps, no net of gate %s within %d um" $name $arrival $gate $port_reach]
        continue
    }
    lassign $best net miss distance
    $clock_pin disconnect
    $clock_pin connect $net
    lappend port_moves [list $clock_pin $name $arrival $old_net $net $distance]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set port_undone 0
foreach move $port_moves {
    lassign $move clock_pin name arrival old_net net distance
    set moved [clock_arrival $name]
    if {abs($moved - $register_arrival) >= abs($arrival - $register_arrival)} {
        $clock_pin disconnect
        $clock_pin connect $old_net
        incr port_undone
        puts $port_report [format "%-40s arrival %6.1f ps, %6.1f ps on %s, kept where it was" $name $arrival \
            $moved [$net getName]]
    } else {
        puts $port_report [format "%-40s arrival %6.1f ps, moved to %s (driver %.1f um away), %6.1f ps" $name \
            $arrival [$net getName] $distance $moved]
    }
}
if {$port_undone > 0} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
# the port registers' arrivals once every move is settled
set port_worst 0
foreach clock_pin $port_registers {
    set off [expr {[clock_arrival [pin_name $clock_pin]] - $register_arrival}]
    if {abs($off) > abs($port_worst)} { set port_worst $off }
}
puts $port_report [format "%d moved, %d undone; farthest port register %+.1f ps from the mean" \
    [expr {[llength $port_moves] - $port_undone}] $port_undone $port_worst]
close $port_report

# the nets that the balance and the port moves loaded again
clock_split $clock_slew_target $clock_root_buffer 4 {estimate_parasitics -placement} $out/reports/cts_split_final.txt

# arrivals reached
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach name [lsort -dictionary [dict keys $offsets]] {
    set name $name/[expr {[dict get $offsets $name] > 0 ? $block_clock_pin : $sram_clock_pin}]
    puts $report [format "%-28s arrival %6.1f ps" $name [clock_arrival $name]]
    flush $report
}
close $report

detailed_placement

# Port budgets count from the mean clock arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
set_max_transition $clock_slew_limit -clock_path [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/reports/cts_clock.txt
report_clock_latency >> $out/reports/cts_clock.txt
report_worst_slack -max > $out/reports/cts_timing.txt
report_tns >> $out/reports/cts_timing.txt
report_worst_slack -min >> $out/reports/cts_timing.txt

# timing repair
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 0
# The dont-use list bars the kit's delay cells (HB*xp67, by its *xp* pattern), but the scan-shift paths
# between chain neighbours under different clock gates need more delay than buffers give: with buffers
# alone, hold repair stopped at -136.9 ps; with the delay cells free it left none (runs/top_backend.rst).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
# what it leaves on scan inputs gets delay cells of its own (shift_hold.tcl)
set shift_delay_cell HB4xp67_ASAP7_75t_R
source flow/scripts/shift_hold.tcl
repair_shift_hold $hold_margin $shift_delay_cell 6 {estimate_parasitics -placement} $out/reports/cts_shift_hold.txt
detailed_placement
# the clock nets that the repair loaded again: with the estimate's clock-layer capacitance raised by 1.3
# (estimate_capacitance_scale), the repair left two clock pins over the limit (74.2 ps at a buffer below the
# collector's result clock gate) after the last split had brought every net under its target
clock_split $clock_slew_target $clock_root_buffer 4 {estimate_parasitics -placement} $out/reports/cts_split_repair.txt
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out/reports/cts_paths.txt
report_worst_slack -max >> $out/reports/cts_timing.txt
report_tns >> $out/reports/cts_timing.txt
report_worst_slack -min >> $out/reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/cts_timing.txt
report_design_area >> $out/reports/cts_timing.txt
report_clock_skew >> $out/reports/cts_clock.txt
check_clock_slew $clock_slew_limit

global_connect
write_db $out/5_cts.odb
