# Routing demand of a global route in a box, from the guides that the global router stores in the database.
#
#   openroad -no_init -exit scripts/guide_demand.tcl   with GUIDE_DB=<database with guides>
#                                                       and GUIDE_BOX="x1 y1 x2 y2" (um)
#
# For each routing layer: the guides' length along the layer's direction inside the box (one track for
# each guide, as the global router counts a net's use of a cell), against the box's tracks at the layer's
# pitch (area / pitch, before blockages and the router's adjustments). Then the signal nets whose guides
# enter the box, by the x span of their pins and by the kind of their driver (the first part of its
# instance name: a module instance, or a prefix of the flow's inserted cells), with their horizontal and
# vertical guide length inside the box; and the masters of the cells that the box's placement-repair
# buffers (place*) drive, along the buffers' chains to the first cell that is not one of them.
foreach name {GUIDE_DB GUIDE_BOX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
if {[llength $::env(GUIDE_BOX)] != 4} {
    error "GUIDE_BOX is not four numbers: $::env(GUIDE_BOX)"
}
lassign $::env(GUIDE_BOX) x1 y1 x2 y2
read_db $::env(GUIDE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# a guide's length inside the box along its layer's direction, 0 outside
proc inside {guide} {
    global x1 y1 x2 y2 dbu
    set box [$guide getBox]
    set ax1 [expr {max([$box xMin] / $dbu, $x1)}]
    set ax2 [expr {min([$box xMax] / $dbu, $x2)}]
    set ay1 [expr {max([$box yMin] / $dbu, $y1)}]
    set ay2 [expr {min([$box yMax] / $dbu, $y2)}]
    if {$ax2 <= $ax1 || $ay2 <= $ay1} {
        return 0.0
    }
    return [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL" ? $ax2 - $ax1 : $ay2 - $ay1}]
}

proc add {dict_var key values} {
    upvar $dict_var table
    if {![dict exists $table $key]} {
        dict set table $key [lmap value $values {expr {0}}]
    }
    dict set table $key [lmap old [dict get $table $key] new $values {expr {$old + $new}}]
}

proc span_class {width} {
    foreach {limit name} {20 "under 20" 60 "20 to 60" 150 "60 to 150" 300 "150 to 300"} {
        if {$width < $limit} {
            return $name
        }
    }
    return "300 and more"
}

# the kind of a driver: its module instance (u_*), or its name without trailing digits and brackets
proc driver_kind {name} {
    set first [lindex [split [string map {\\ {}} $name] .] 0]
    if {[string match u_* $first]} {
        return $first
    }
    set kind [regsub {[_0-9\[\]]+$} [regsub {^_[0-9]+_$} $first {}] {}]
    return [expr {$kind eq "" ? "(synthesized logic)" : $kind}]
}

set layers [dict create]
set spans [dict create]
set kinds [dict create]
set guides 0
foreach net [$block getNets] {
    set horizontal 0.0
    set vertical 0.0
    foreach guide [$net getGuides] {
        incr guides
        set length [inside $guide]
        if {$length == 0} {
            continue
        }
        add layers [[$guide getLayer] getName] [list $length]
        if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
            set horizontal [expr {$horizontal + $length}]
        } else {
            set vertical [expr {$vertical + $length}]
        }
    }
    if {($horizontal == 0 && $vertical == 0) || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    set driver ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "(port)"
        }
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set kind [expr {$driver eq "(port)" ? $driver : [driver_kind $driver]}]
    add spans [span_class $width] [list 1 $horizontal $vertical]
    add kinds [list $kind [span_class $width]] [list 1 $horizontal $vertical]
}
if {$guides == 0} {
    error "$::env(GUIDE_DB) holds no global route guides"
}

puts [format "box x %.1f to %.1f um, y %.1f to %.1f um, database %s" $x1 $x2 $y1 $y2 $::env(GUIDE_DB)]
puts ""
puts "layer  direction   pitch (um)  guides (um)  tracks (um)  share"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![dict exists $layers [$layer getName]]} {
        continue
    }
    set pitch [expr {[$layer getPitch] / $dbu}]
    set tracks [expr {($x2 - $x1) * ($y2 - $y1) / $pitch}]
    set length [lindex [dict get $layers [$layer getName]] 0]
    puts [format "%-6s %-10s  %10.3f  %11.0f  %11.0f  %5.1f%%" [$layer getName] [$layer getDirection] $pitch $length \
        $tracks [expr {100 * $length / $tracks}]]
}
puts ""
puts "signal nets by the x span of their pins (um)   nets  horizontal (um)  vertical (um)"
foreach span {"under 20" "20 to 60" "60 to 150" "150 to 300" "300 and more"} {
    if {[dict exists $spans $span]} {
        lassign [dict get $spans $span] count horizontal vertical
        puts [format "%-44s %7d  %15.0f  %13.0f" $span $count $horizontal $vertical]
    }
}
puts ""
puts "by driver and span, where the horizontal length is 2,000 um or more"
puts "driver                   span (um)         nets  horizontal (um)  vertical (um)"
foreach key [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $key] count horizontal vertical
    if {$horizontal >= 2000} {
        puts [format "%-24s %-14s %7d  %15.0f  %13.0f" [lindex $key 0] [lindex $key 1] $count $horizontal $vertical]
    }
}

# the placement-repair buffers whose centres lie in the box
set box_buffers {}
foreach inst [$block getInsts] {
    if {![string match place* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend box_buffers $inst
    }
}

# the loads of the box's placement-repair buffers, past other such buffers
set buffers [llength $box_buffers]
set loads [dict create]
foreach inst $box_buffers {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal] || [string match place* [[$load getInst] getName]]} {
                continue
            }
            dict incr loads [[[$load getInst] getMaster] getName]
        }
    }
}
puts ""
puts "placement-repair buffers in the box: $buffers; their loads by master, 500 or more"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $loads] {
    if {$count >= 500} {
        puts [format "%7d  %s" $count $master]
    }
}

# the roots of the box's placement-repair buffer chains: the first driver, back along the chain, that is
# neither such a buffer nor another buffer or inverter, by its instance name where synthesis kept one
# (registers, macros, inserted cells), else by its net's name and its master, with bit indices taken out
set roots [dict create]
foreach inst $box_buffers {
    set current $inst
    set root ""
    for {set step 0} {$step < 100 && $root eq ""} {incr step} {
        set net ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            set root "(no input net)"
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && ([string match place* [$driver getName]]
                              || [regexp {^(INV|BUF)} [[$driver getMaster] getName]])} {
            set current $driver
        } elseif {$driver ne "" && ![string match {_[0-9]*_} [$driver getName]]} {
            # a named driver (a register, a macro, an inserted cell) by its instance name
            set root [regsub -all {\[[0-9]+\]} [string map {\\ {}} [$driver getName]] {[]}]
        } else {
            set root [regsub -all {\[[0-9]+\]} [string map {\\ {}} [$net getName]] {[]}]
            set root [regsub {^_[0-9]+_$} $root {(synthesized net)}]
            if {$driver ne ""} {
                set root "$root, [regsub {_ASAP7.*$} [[$driver getMaster] getName] {}]"
            }
        }
    }
    dict incr roots [expr {$root eq "" ? "(chain over 100 buffers)" : $root}]
}
puts ""
puts "the chains' roots, by net name with bit indices taken out, 40 buffers or more"
foreach {root count} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
    if {$count >= 40} {
        puts [format "%7d  %s" $count $root]
    }
}
