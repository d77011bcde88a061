source flow/scripts/setup.tcl
read_db $out/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]

# the spine band between the tile rows, less a halo at each end
set south_top 0
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > [$die yCenter]} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set band_bottom [expr {$south_top / double($micron) + $macro_halo}]
set band_top [expr {$north_bottom / double($micron) - $macro_halo}]

# signal pins by bus name, bits in ascending order
set signals [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        dict set signals [string map {\\ {}} [$bterm getName]] $bterm
    }
}

proc bus_bits {name} {
    global signals
    if {[dict exists $signals $name]} {
        return [list $name]
    }
    set bits {}
    dict for {signal bterm} $signals {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" $signal -> bit]} {
            lappend bits [list $bit $signal]
        }
    }
    if {![llength $bits]} {
        error "no pin named $name"
    }
    return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

set edge_pins [dict create]
dict for {edge names} $pin_sides {
    dict set edge_pins $edge [concat {*}[lmap name $names {bus_bits $name}]]
}
set west [dict get $edge_pins west]
dict set edge_pins west [linsert $west [expr {[llength $west] / 2}] $middle_pin]

# every signal pin named exactly once
set ordered [concat {*}[dict values $edge_pins]]
set missing [lmap name [dict keys $signals] {expr {$name in $ordered ? [continue] : $name}}]
if {[llength $missing] || [llength $ordered] != [llength [lsort -unique $ordered]]} {
    error "pin order: [llength $missing] pins missing ([lrange $missing 0 9]), or a pin named twice"
}

proc nearest_track {layer position} {
    global block tech micron
    set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    set target [expr {round($position * $micron)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {$best / double($micron)}]
}

# even spacing about the middle of the band, layers taken in turn
set centre [expr {($band_bottom + $band_top) / 2}]
dict for {edge names} $edge_pins {
    set count [llength $names]
    set middle [expr {$count / 2}]
    set pitch [expr {($band_top - $band_bottom) / (2 * max($middle, $count - 1 - $middle))}]
    set layers [dict get $pin_layers $edge]
    set across [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {[[$tech findLayer $layer] getWidth] / double($micron)}]
        set along [nearest_track $layer [expr {$centre + ($index - $middle) * $pitch}]]
        place_pin -pin_name [[dict get $signals $name] getName] -layer $layer -location [list $across $along] \
            -pin_size [list $pin_length $width] -force_to_die_boundary
        incr index
    }
    puts [format "%s edge: %d pins, %.3f um apart, y %.2f to %.2f" $edge $count $pitch $band_bottom $band_top]
}

write_db $out/2_2_pins.odb
