source flow/scripts/setup.tcl
read_db $out/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]

# pin names of each edge in order, west to east or south to north
set edge_pins [dict create]
dict for {edge entries} $pin_sides {
    set names {}
    foreach entry $entries {
        lassign $entry name first last
        if {$first eq ""} {
            lappend names $name
            continue
        }
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$name\[$bit\]"
        }
    }
    dict set edge_pins $edge $names
}

# every signal pin named exactly once
set ordered [concat {*}[dict values $edge_pins]]
set signals [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        dict set signals [string map {\\ {}} [$bterm getName]] [$bterm getName]
    }
}
set missing [lmap name [dict keys $signals] {expr {$name in $ordered ? [continue] : $name}}]
set unknown [lmap name $ordered {expr {[dict exists $signals $name] ? [continue] : $name}}]
if {[llength $missing] || [llength $unknown] || [llength $ordered] != [llength [lsort -unique $ordered]]} {
    error "pin order: [llength $missing] pins missing ([lrange $missing 0 9]),\
        [llength $unknown] unknown ([lrange $unknown 0 9]), or a pin named twice"
}

proc nearest_track {layer position vertical} {
    global block tech micron
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($position * $micron)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {$best / double($micron)}]
}

# even spacing, layers taken in turn
dict for {edge names} $edge_pins {
    set vertical [expr {$edge in {south north}}]
    set span [expr {$vertical ? $die_width : $die_height}]
    set pitch [expr {($span - 2 * $pin_corner) / ([llength $names] - 1)}]
    set layers [dict get $pin_layers $edge]
    set inside [expr {$pin_length / 2}]
    set across [dict get [list south $inside west $inside north [expr {$die_height - $inside}] east [expr {$die_width - $inside}]] $edge]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {[[$tech findLayer $layer] getWidth] / double($micron)}]
        set along [nearest_track $layer [expr {$pin_corner + $index * $pitch}] $vertical]
        if {$vertical} {
            place_pin -pin_name [dict get $signals $name] -layer $layer -location [list $along $across] \
                -pin_size [list $width $pin_length] -force_to_die_boundary
        } else {
            place_pin -pin_name [dict get $signals $name] -layer $layer -location [list $across $along] \
                -pin_size [list $pin_length $width] -force_to_die_boundary
        }
        incr index
    }
    puts [format "%s edge: %d pins, %.3f um apart" $edge [llength $names] $pitch]
}

write_db $out/2_2_pins.odb
