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
