# Port registers at the mean clock arrival, second step (global route stage, before routing)
#
# Sign-off holds the registers on port paths within 5% of the period or 30 ps of the mean clock arrival at
# every corner ('signoff help timing'). The clock tree stage moves registers to the nearby clock net whose
# driver arrives right, but it judges a net by its driver's place: at the east edge no ungated driver
# stands within reach, so m_axis_tlast and m_axis_tuser stayed 50 to 116 ps late (reports/cts_ports.txt).
# This step judges a net by each of its pins instead, the clock buffers' and clock gates' inputs near the
# register, with the arrival at that pin. A trial that hung the registers on such nets directly delayed
# the branches below the tap by up to 50 ps (another port register went to +69 ps), so each chosen tap
# gets a clock buffer of its own, placed at the tap, which drives the registers that chose it: the tap's
# net then sees one input pin and a short stub. A register moves only to a tap of its own gating (the
# first clock gate above it); a register that comes out no nearer the mean goes back, and a buffer left
# with none is taken out. (Undoing a buffer's whole group when one register came out worse kept
# m_axis_tuser at +115.3 ps in the run of b034c99, where its move would have given +51.8 ps.)
#
# Needs: block, micron, out, gate_above (clock_nets.tcl), the constraints and placement parasitics.

set port_skew_bound 20
set port_reach 200
set port_leaf_delay 25
set port_leaf_slope 0.1
set port_tap_buffer BUFx4_ASAP7_75t_L

proc port_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# arrival of a rising clock edge at a pin, in ps at the slow corner
proc port_clock_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $found clk slow]} {
        error "no clock arrival at $pin"
    }
    return [sta::time_sta_ui [dict get $found clk slow]]
}

proc port_register_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
            return $iterm
        }
    }
    return {}
}

# the clock pins of the registers on the function's port paths
proc port_registers {block} {
    set data_ports {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} { lappend data_ports [list from $port] }
    }
    foreach port [all_outputs] {
        if {![regexp {^scan_} [get_full_name $port]]} { lappend data_ports [list to $port] }
    }
    set pins {}
    foreach entry $data_ports {
        lassign $entry side port
        if {$side eq "to"} {
            foreach path [find_timing_paths -to $port -group_path_count 100 -endpoint_path_count 100] {
                lappend pins [get_property $path startpoint]
            }
        } else {
            foreach path [find_timing_paths -from $port -group_path_count 10000 -endpoint_path_count 1] {
                lappend pins [get_property $path endpoint]
            }
        }
    }
    set registers {}
    foreach pin $pins {
        if {[get_property $pin is_port]} { continue }
        # the timer's instance mapped to the database's: a bus bit's brackets are escaped in the database
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || $inst eq {} || [[$inst getMaster] getType] ne "CORE"} { continue }
        set clock_pin [port_register_clock_pin $inst]
        if {$clock_pin ne {} && $clock_pin ni $registers} { lappend registers $clock_pin }
    }
    return $registers
}

proc move_port_registers {block micron register_arrival report_file} {
    global port_skew_bound port_reach port_leaf_delay port_leaf_slope port_tap_buffer
    set registers [port_registers $block]
    # candidate taps: each input pin of a clock buffer or clock gate on a clock net, with its net's gating
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set gate {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "CORE" || [port_register_clock_pin $inst] ne {}} { continue }
            if {$gate eq {}} { set gate [gate_above $net] }
            lassign [$iterm getAvgXY] found x y
            lappend taps [list $net $gate [port_clock_arrival [port_pin_name $iterm]] $x $y [port_pin_name $iterm]]
        }
    }
    set report [open $report_file w]
    puts $report [format "register mean arrival %.1f ps, %d port registers, %d clock taps, bound %d ps, reach %d um" \
        $register_arrival [llength $registers] [llength $taps] $port_skew_bound $port_reach]
    set chosen [dict create]
    foreach clock_pin $registers {
        set name [port_pin_name $clock_pin]
        set arrival [port_clock_arrival $name]
        if {abs($arrival - $register_arrival) <= $port_skew_bound} { continue }
        set old_net [$clock_pin getNet]
        set gate [gate_above $old_net]
        lassign [$clock_pin getAvgXY] found x y
        set best {}
        foreach tap $taps {
            lassign $tap net tap_gate tap_arrival tap_x tap_y tap_pin
            if {$tap_gate ne $gate || $net eq $old_net} { continue }
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)}]
            if {$distance > $port_reach} { continue }
            set miss [expr {abs($tap_arrival + $port_leaf_delay + $port_leaf_slope * $distance - $register_arrival)}]
            if {$best eq {} || $miss < [lindex $best 1]} {
                set best [list $net $miss $distance $tap_pin $tap_x $tap_y]
            }
        }
        if {$best eq {}} {
            puts $report [format "%-40s arrival %6.1f ps, no tap of gate %s within %d um" $name $arrival $gate $port_reach]
            continue
        }
        lassign $best net miss distance tap_pin tap_x tap_y
        dict lappend chosen $tap_pin [list $clock_pin $name $arrival $old_net $net $distance $tap_x $tap_y]
    }
    # one buffer a tap, at the tap, driving the registers that chose it
    set master [[ord::get_db] findMaster $port_tap_buffer]
    set buffers {}
    foreach tap_pin [dict keys $chosen] {
        set members [dict get $chosen $tap_pin]
        lassign [lindex $members 0] - - - - net - tap_x tap_y
        set index [llength $buffers]
        set buffer [odb::dbInst_create $block $master port_tap_buffer_$index]
        set leaf [odb::dbNet_create $block port_tap_net_$index]
        $leaf setSigType CLOCK
        $buffer setLocation $tap_x $tap_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach member $members {
            [lindex $member 0] disconnect
            [lindex $member 0] connect $leaf
        }
        lappend buffers [list $buffer $leaf $tap_pin $members]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set undone 0
    set moved_count 0
    # each register judged alone: one that comes out no nearer the mean goes back to its old net, and a
    # buffer left with no register is taken out
    foreach entry $buffers {
        lassign $entry buffer leaf tap_pin members
        set kept 0
        foreach member $members {
            lassign $member clock_pin name arrival old_net net distance
            set moved [port_clock_arrival $name]
            set line [format "%-40s arrival %6.1f ps, by a buffer at tap %s (%.1f um away): %6.1f ps" \
                $name $arrival $tap_pin $distance $moved]
            if {abs($moved - $register_arrival) >= abs($arrival - $register_arrival)} {
                $clock_pin disconnect
                $clock_pin connect $old_net
                incr undone
                puts $report "$line, kept where it was"
            } else {
                incr kept
                incr moved_count
                puts $report "$line, moved"
            }
        }
        if {$kept == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
        }
    }
    if {$undone > 0} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
    set worst 0
    set worst_name {}
    foreach clock_pin $registers {
        set off [expr {[port_clock_arrival [port_pin_name $clock_pin]] - $register_arrival}]
        if {abs($off) > abs($worst)} { set worst $off; set worst_name [port_pin_name $clock_pin] }
    }
    puts $report [format "%d moved, %d undone; farthest port register %s, %+.1f ps from the mean" \
        $moved_count $undone $worst_name $worst]
    close $report
}
