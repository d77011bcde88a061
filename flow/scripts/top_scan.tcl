source flow/scripts/setup.tcl
read_db $out/4_place.odb
set_placement_padding -global -left $place_padding -right $place_padding

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The top's ports are single bits, and the netlist reader keeps their brackets escaped.
proc find_port {name} {
    global block
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [$block findBTerm $form]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    return NULL
}

proc port_net {name} {
    set bterm [find_port $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc placed_cell {master name x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# scan flops
# swapMaster needs equal pin lists, so each DFFHQN is rebuilt in place as the SDFH of the same
# drive and Vt.
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    $flop setLocation $x $y
    $flop setOrient $orient
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net eq "NULL" && $pin eq "QN"} {
            set net [new_net ${name}_scan]
        }
        [$flop findITerm $pin] connect $net
    }
    lappend flops [list $flop [expr {($x + [[$flop getMaster] getWidth] / 2.0) / $micron}] [expr {$y / double($micron)}]]
}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan flops: [llength $flops]"

# scan enable
# buffer_ports skips scan_en, which is under case analysis, so it gets its own port buffer here.
set enable_port [port_net scan_en]
set pin_box [[lindex [[lindex [$enable_port getBTerms] 0] getBPins] 0] getBBox]
set enable_buffer [placed_cell BUFx4_ASAP7_75t_L scan_en_buffer [$core xMin] [$pin_box yMin]]
set enable_net [new_net scan_en_buffered]
foreach iterm [$enable_port getITerms] {
    $iterm disconnect
    $iterm connect $enable_net
}
[$enable_buffer findITerm A] connect $enable_port
[$enable_buffer findITerm Y] connect $enable_net
foreach entry $flops {
    [[lindex $entry 0] findITerm SE] connect $enable_net
}

# tile chains
set tile_report build/[lindex $blocks 0]/reports/scan_chains.txt
set channel [open $tile_report]
set tile_lengths {}
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\d+) } $line -> k length]} {
        if {$k != [llength $tile_lengths]} {
            error "$tile_report lists chain $k out of order"
        }
        lappend tile_lengths $length
    }
}
close $channel
set tile_chains [llength $tile_lengths]
if {$tile_chains == 0} {
    error "$tile_report lists no chains"
}

# chain ends
# Placement buffered each scan_in port all the way to its tile's first chain, as the RTL connects
# them, and that path stays: the top's own flops follow the tile. The sign-off's equivalence check
# compares every macro input with the synthesized netlist, scan_en held at 0, and an earlier stitching
# that put half of the top's flops ahead of the tile failed it on the tiles' scan_in[0]. Placement's
# repeaters to scan_out go, and a buffer at the port joins it to the chain's last flop.
proc repeaters_from {net} {
    set repeaters {}
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            return [list $repeaters $net $loads]
        }
        lappend repeaters $inst
        set net [[$inst findITerm Y] getNet]
    }
}

proc remove_repeaters {repeaters} {
    foreach repeater $repeaters {
        set output [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        if {![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
}

proc port_buffer {port name} {
    global core
    set pin_box [[lindex [[lindex [$port getBTerms] 0] getBPins] 0] getBBox]
    return [placed_cell BUFx2_ASAP7_75t_L $name [$core xMin] [$pin_box yMin]]
}

set last_chain "scan_out\[[expr {$tile_chains - 1}]\]"
set tiles {}
set tails {}
for {set t 0} {[find_port "scan_in\[$t\]"] ne "NULL"} {incr t} {
    set port [port_net "scan_in\[$t\]"]
    lassign [repeaters_from $port] repeaters net loads
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[[$load getInst] getMaster] getType] ne "BLOCK" || [[$load getMTerm] getName] ne "scan_in\[0\]"} {
        error "scan_in\[$t\] does not lead to a tile's first chain"
    }
    set tile [$load getInst]
    if {[$tile findITerm "scan_in\[$tile_chains\]"] ne "NULL" || [$tile findITerm $last_chain] eq "NULL"} {
        error "[$tile getName] has a different chain count from $tile_report"
    }
    lappend tiles $tile

    set port [port_net "scan_out\[$t\]"]
    set source [$tile findITerm $last_chain]
    lassign [repeaters_from [$source getNet]] repeaters net loads
    if {[llength $loads] || $net ne $port} {
        error "[$tile getName]/$last_chain does not lead to scan_out\[$t\] alone"
    }
    $source disconnect
    remove_repeaters $repeaters

    set buffer [port_buffer $port scan_out_buffer_$t]
    [$buffer findITerm Y] connect $port
    lappend tails [$buffer findITerm A]
}
set chain_count [llength $tiles]
if {$chain_count == 0} {
    error "no scan_in ports"
}

# segments
# The flops are split at the height that gives each tile row its share, and each row's part is cut
# west to east into stripes of equal count, one for each tile of the row in the same order. A stripe
# leads from its tile west to scan_out, so that no tile pin is far from its first stage.
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set rows [dict create north {} south {}]
foreach tile $tiles {
    set box [$tile getBBox]
    set side [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle ? "north" : "south"}]
    dict lappend rows $side [list $tile [$box xMin]]
}
set by_y [lsort -real -index 2 $flops]
set south_count [expr {round(double([llength $by_y]) * [llength [dict get $rows south]] / $chain_count)}]
set halves [dict create south [lrange $by_y 0 [expr {$south_count - 1}]] north [lrange $by_y $south_count end]]

# A half runs in columns, alternately up and down. A column is sqrt(3 w h / n) wide for n flops in
# w x h, which about balances the wire along the columns against the wire across them.
proc snake {entries eastward} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
    set column [expr {sqrt(3.0 * max($east - $west, 1.0) * $height / [llength $entries])}]
    set columns [dict create]
    foreach entry $entries {
        set x [lindex $entry 1]
        dict lappend columns [expr {int(($eastward ? $x - $west : $east - $x) / $column)}] $entry
    }
    set order {}
    set upward 1
    foreach index [lsort -integer [dict keys $columns]] {
        set sorted [lsort -real -index 2 [dict get $columns $index]]
        lappend order {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
        set upward [expr {!$upward}]
    }
    return [lmap entry $order {lindex $entry 0}]
}

set segments [dict create]
dict for {side row} $rows {
    set row [lsort -integer -index 1 $row]
    set part [lsort -real -index 1 [dict get $halves $side]]
    set count [llength $part]
    set stripes [llength $row]
    for {set k 0} {$k < $stripes} {incr k} {
        set stripe [lrange $part [expr {$k * $count / $stripes}] [expr {($k + 1) * $count / $stripes - 1}]]
        dict set segments [lindex $row $k 0] [snake $stripe 0]
    }
}

# stitching
# SDFH has only QN, so every stage inverts the shifted bit.
for {set t 0} {$t < $chain_count} {incr t} {
    set tile [lindex $tiles $t]
    set previous [new_net scan_tile_out_$t]
    [$tile findITerm $last_chain] connect $previous
    foreach flop [dict get $segments $tile] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [lindex $tails $t] connect $previous
}

# supplies and timing of the new cells
global_connect
read_libraries
foreach name $blocks {
    read_liberty [block_view $name lib]
}
read_constraints

# As in the tile, scan_en and test_mode are left free in the flow, so that shift paths and the
# clock gates' test enables are timed and repaired with the functional ones. Sign-off holds them by
# case analysis in each mode, and the enable may take five cycles here as it does at the shift clock.
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# chains as stitched and repaired
# The chains are traced again through repair's buffers, and the report is written from the trace.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output]
            }
        } elseif {$pin eq "SI" || [string match scan_in* $pin]} {
            lappend loads [list $inst $pin]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [string map {\\ ""} [$bterm getName]]]
        }
    }
    return $loads
}

proc next_stage {net where} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
        error "chain broken at $where: [$net getName] reaches [llength $loads] scan inputs or ports"
    }
    return [lindex $loads 0]
}

set on_chain [dict create]
set lines {}
for {set t 0} {$t < $chain_count} {incr t} {
    set tile [lindex $tiles $t]
    set leading {}
    set trailing {}
    set stage [next_stage [port_net "scan_in\[$t\]"] "scan_in\[$t\]"]
    foreach part {leading trailing} {
        lassign $stage inst pin
        while {$pin eq "SI"} {
            set name [$inst getName]
            if {[dict exists $on_chain $name]} {
                error "chain $t reaches $name again, which is on chain [dict get $on_chain $name]"
            }
            dict set on_chain $name $t
            lappend $part $name
            set stage [next_stage [[$inst findITerm QN] getNet] $name]
            lassign $stage inst pin
        }
        if {$part eq "trailing"} {
            break
        }
        for {set k 0} {$k < $tile_chains} {incr k} {
            if {$inst ne $tile || $pin ne "scan_in\[$k\]"} {
                error "chain $t reaches [expr {$inst eq "port" ? "" : "[$inst getName]/"}]$pin, not [$tile getName]/scan_in\[$k\]"
            }
            set stage [next_stage [[$tile findITerm "scan_out\[$k\]"] getNet] "[$tile getName]/scan_out\[$k\]"]
            lassign $stage inst pin
        }
    }
    if {$inst ne "port" || $pin ne "scan_out\[$t\]"} {
        error "chain $t ends on $pin, not scan_out\[$t\]"
    }

    set length [expr {[llength $leading] + [tcl::mathop::+ {*}$tile_lengths] + [llength $trailing]}]
    lappend lines "chain $t $length scan_in\[$t\] scan_out\[$t\]"
    foreach name $leading {
        lappend lines "    $name"
    }
    for {set k 0} {$k < $tile_chains} {incr k} {
        lappend lines "    [$tile getName] chain $k [lindex $tile_lengths $k]"
    }
    foreach name $trailing {
        lappend lines "    $name"
    }
    puts "chain $t: [llength $leading] flops, [$tile getName], [llength $trailing] flops, $length in all"
}
if {[dict size $on_chain] != [llength $flops]} {
    error "[expr {[llength $flops] - [dict size $on_chain]}] scan flops are on no chain"
}
set report [open $out/reports/scan_chains.txt w]
puts $report [join $lines \n]
close $report

estimate_parasitics -placement
report_worst_slack -max > $out/reports/scan_timing.txt
report_tns >> $out/reports/scan_timing.txt
report_design_area >> $out/reports/scan_timing.txt
report_checks -from [get_ports scan_in*] -path_delay max -fields {slew cap fanout} -digits 1 >> $out/reports/scan_timing.txt
report_checks -to [get_ports scan_out*] -path_delay max -fields {slew cap fanout} -digits 1 >> $out/reports/scan_timing.txt

global_connect
write_db $out/4_scan.odb
