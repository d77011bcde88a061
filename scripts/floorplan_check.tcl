set level $::env(LEVEL)
set build build/$level
source flow/$level.tcl
set_thread_count 4

# targets of the specification
set targets {
    dne_tile {
        aspect_ratio 1.5
        utilization 0.60
        pin_edges {south}
        max_routing_layer M5
        supply_pin_layer M5
        scan_chains 4
        scan_balance 0.05
        slvt_share 0.25
    }
}
set target [dict get $targets $level]
set failures {}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
    }
}

proc core_cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set area [expr {$area + [$master getArea]}]
        }
    }
    return $area
}

# flow settings
expect {$aspect_ratio == [dict get $target aspect_ratio]} "aspect_ratio is set to $aspect_ratio"
expect {$utilization == [dict get $target utilization]} "utilization is set to $utilization"
expect {$max_routing_layer eq [dict get $target max_routing_layer]} "max_routing_layer is set to $max_routing_layer"
expect {$strap_layer eq [dict get $target supply_pin_layer]} "supply pins are set on $strap_layer"
expect {[lsort [dict keys $pin_sides]] eq [lsort [dict get $target pin_edges]]} "pins are set on [dict keys $pin_sides]"

# starting utilization, before taps and repair
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set start [expr {[core_cell_area $block] / ([$core dx] * double([$core dy]))}]
expect {abs($start - [dict get $target utilization]) <= 0.01} [format "starting utilization is %.3f" $start]

read_db $build/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# outline
set aspect [expr {[$die dx] / double([$die dy])}]
expect {abs($aspect - [dict get $target aspect_ratio]) <= 0.02} [format "die aspect is %.3f" $aspect]

# pins on their edges, and on allowed layers
set top_level [[$tech findLayer [dict get $target max_routing_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    set boxes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr boxes
            set layer [$box getTechLayer]
            if {$supply} {
                expect {[$layer getName] eq [dict get $target supply_pin_layer]} "$name has a pin on [$layer getName]"
                continue
            }
            expect {[$layer getRoutingLevel] <= $top_level} "$name has a pin on [$layer getName]"
            set edges {}
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            set allowed [lmap edge $edges {expr {$edge in [dict get $target pin_edges] ? $edge : [continue]}}]
            expect {[llength $allowed]} "$name is not on the [join [dict get $target pin_edges] { or }] edge"
        }
    }
    expect {$boxes > 0} "$name has no pin"
}

# supply wiring within the allowed layers
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                expect {[$layer getRoutingLevel] <= $top_level} "[$net getName] has wiring on [$layer getName]"
            }
        }
    }
}

# scan chains and Vt mix of the scanned design, or of the database named by CHECK_DB
set scanned [odb::dbDatabase_create]
set scan_db $build/4_scan.odb
if {[info exists ::env(CHECK_DB)]} {
    set scan_db $::env(CHECK_DB)
}
odb::read_db $scanned $scan_db
set scan_block [[$scanned getChip] getBlock]

# the loads that a net reaches through buffers and inverters
proc reached {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

set scan_flops [dict create]
foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
        dict set scan_flops [$inst getName] ""
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend failures "[$inst getName] ($master) is not a scan flop"
    }
}

set lengths {}
for {set k 0} {$k < [dict get $target scan_chains]} {incr k} {
    set bterm [$scan_block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend failures "scan_in\[$k\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
        set loads [lmap load [reached $net] {expr {[lindex $load 1] eq "SI" || [string match scan_out* [lindex $load 1]] ? $load : [continue]}}]
        if {[llength $loads] != 1} {
            lappend failures "chain $k ends after $length flops at [$net getName], which reaches [llength $loads] scan inputs or ports"
            break
        }
        lassign [lindex $loads 0] inst pin
        if {$inst eq "port"} {
            expect {$pin eq "scan_out\[$k\]"} "chain $k ends on $pin"
            break
        }
        set name [$inst getName]
        if {[dict get $scan_flops $name] ne ""} {
            lappend failures "chain $k reaches $name again, which is on chain [dict get $scan_flops $name]"
            break
        }
        dict set scan_flops $name $k
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
dict for {name chain} $scan_flops {
    expect {$chain ne ""} "$name is on no scan chain"
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    expect {$longest - $shortest <= [dict get $target scan_balance] * $longest} "chain lengths $lengths are not balanced"
}

# every scan enable and clock gate test enable on scan_en
set enabled [lmap load [reached [[$scan_block findBTerm scan_en] getNet]] {lindex $load 0}]
foreach inst [$scan_block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        expect {$inst in $enabled} "[$inst getName] has its SE pin off scan_en"
    }
}

# SLVT share of the cells, taps, fill and decap aside
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr vt_count $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
set slvt [expr {double([dict get $vt_count SL]) / max($cells, 1)}]
expect {$slvt <= [dict get $target slvt_share]} [format "SLVT is %.1f %% of %d cells" [expr {100 * $slvt}] $cells]
puts [format "%s: %d scan flops on chains of %s, SLVT %.1f %% of %d cells (%s)" $level [dict size $scan_flops] $lengths \
    [expr {100 * $slvt}] $cells [file tail $scan_db]]

set placed [expr {[core_cell_area $block] / ([[$block getCoreArea] dx] * double([[$block getCoreArea] dy]))}]
puts [format "%s: die %.2f x %.2f um, aspect %.3f, starting utilization %.1f %%, placed %.1f %%" $level \
    [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}] $aspect [expr {100 * $start}] [expr {100 * $placed}]]
if {[llength $failures]} {
    set failures [lsort -unique $failures]
    puts "floorplan check: [llength $failures] failures"
    foreach failure [lrange $failures 0 49] {
        puts "    $failure"
    }
    exit 1
}
puts "floorplan check: pass"
