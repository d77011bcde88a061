# Single-cut supply stacks of the top's grid, from the M5 straps to the M8 straps: their M6 and M7 pads
# redrawn one routing track wide (reshape_single_cut_stacks), and a check of every such stack
# (check_single_cut_stacks). Sourced by top_pdn.tcl after pdngen; scripts/stack_check.tcl runs the check
# on any database of the top.
#
# reshape_single_cut_stacks: pdngen leaves a 54 nm tall M6 patch (and a 69 or 70 nm M7 patch) at each
# single-cut stack for the layers' minimum area; a shape over 32 nm wide needs 72 nm to its neighbours on M6 (the kit's spacing
# table), so each patch closed three M6 tracks. Here each stack's M6 pad becomes one 32 nm track wide,
# centred on its V5 and V6 cuts (which -ongrid puts on an M6 track) and at least 72 nm long for the
# minimum area; its M7 pad one 32 nm track wide over the V6 and V7 cuts with 11 nm of M7 beyond both
# ends (the deck's V7 end enclosure; pdngen centres the V7 cut on the M8 strap, off the M6 track).
proc via_name {box} {
    if {[$box getTechVia] ne "NULL"} {
        return [[$box getTechVia] getName]
    }
    return [[$box getBlockVia] getName]
}

# the cut in line with another: from a dict of cut positions by their shared coordinate, the one at
# shared within reach of position, or {}
proc in_line {cuts shared position reach} {
    set found {}
    if {[dict exists $cuts $shared]} {
        foreach candidate [dict get $cuts $shared] {
            if {abs($candidate - $position) <= $reach} {
                set found $candidate
            }
        }
    }
    return $found
}

# a span widened about its middle to at least length
proc at_least {lo hi length} {
    if {$hi - $lo >= $length} {
        return [list $lo $hi]
    }
    set grow [expr {($length - ($hi - $lo) + 1) / 2}]
    return [list [expr {$lo - $grow}] [expr {$hi + $grow}]]
}

proc reshape_single_cut_stacks {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set half 16
    set end 11
    set min_length 72
    set dbu [$tech getDbUnitsPerMicron]
    set bucket 1000
    set stacks 0
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set v56 [dict create]
            set v78 [dict create]
            set v67 {}
            set patches [dict create]
            set type {}
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set name [via_name $box]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$name eq "VIA56"} {
                        dict lappend v56 $y $x
                    } elseif {[string match {via6_7_*_1_1_*} $name]} {
                        lappend v67 [list $x $y]
                    } elseif {[string match {via7_8_*_1_1_*} $name]} {
                        dict lappend v78 $x $y
                    }
                } elseif {[$box getTechLayer] in [list $m6 $m7] && [$box getDX] < 200 && [$box getDY] < 200} {
                    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bucket}]
                    dict lappend patches $key $box
                    set type [$box getWireShapeType]
                }
            }
            if {[llength $v67] == 0} {
                continue
            }
            if {$type eq {}} {
                set type STRIPE
            }
            set gone [dict create]
            foreach cut $v67 {
                lassign $cut x y
                set x5 [in_line $v56 $y $x 60]
                set y7 [in_line $v78 $x $y 272]
                if {$x5 eq {} || $y7 eq {}} {
                    error [format "supply stack at (%.3f, %.3f) um on %s: no single-cut V5 or V7 in line with its V6 cut" \
                        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net_name]
                }
                # the old patches at this stack
                set key [expr {$x / $bucket}]
                foreach near [list [expr {$key - 1}] $key [expr {$key + 1}]] {
                    if {![dict exists $patches $near]} {
                        continue
                    }
                    foreach box [dict get $patches $near] {
                        if {[dict exists $gone $box]} {
                            continue
                        }
                        set layer [$box getTechLayer]
                        set y_low [expr {$layer eq $m6 ? $y : min($y, $y7)}]
                        set y_high [expr {$layer eq $m6 ? $y : max($y, $y7)}]
                        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y_high && $y_low <= [$box yMax]} {
                            dict set gone $box 1
                        }
                    }
                }
                # M6: over the V5 pad (46 nm) and the V6 pad (54 nm)
                lassign [at_least [expr {min($x5 - 23, $x - 27)}] [expr {max($x5 + 23, $x + 27)}] $min_length] x_low x_high
                odb::dbSBox_create $swire $m6 $x_low [expr {$y - $half}] $x_high [expr {$y + $half}] $type
                # M7: over the V6 and V7 cuts with the end enclosure
                lassign [at_least [expr {min($y, $y7) - $half - $end}] [expr {max($y, $y7) + $half + $end}] $min_length] \
                    y_low y_high
                odb::dbSBox_create $swire $m7 [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high $type
                incr stacks
            }
            foreach box [dict keys $gone] {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "single-cut supply stacks: $stacks reshaped, $removed patches of pdngen replaced"
    if {$stacks == 0} {
        error "no single-cut supply stack found"
    }
}

# check_single_cut_stacks: at every single-cut V6 cut of the supply nets, the M6 shapes
# over it (pads and vias) span one track, 32 nm centred on an M6 track, over the layer's minimum area,
# and the M7 shapes over its V6 cut and the V7 cut in line with it span 32 nm on an M7 track with 11 nm
# beyond both cuts. Returns the number of stacks checked; errors on the first stack that fails, and
# when there is none.
proc check_single_cut_stacks {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set dbu [$tech getDbUnitsPerMicron]
    set min_area6 [expr {[$m6 getArea] * $dbu * $dbu}]
    set min_area7 [expr {[$m7 getArea] * $dbu * $dbu}]
    foreach grid [$block getTrackGrids] {
        set layer [[$grid getTechLayer] getName]
        if {$layer eq "M6"} {
            set grid_coordinates [$grid getGridY]
        } elseif {$layer eq "M7"} {
            set grid_coordinates [$grid getGridX]
        } else {
            continue
        }
        set tracks($layer) [lindex $grid_coordinates 0]
        set pitch($layer) [expr {[lindex $grid_coordinates 1] - [lindex $grid_coordinates 0]}]
    }
    foreach layer {M6 M7} {
        if {![info exists tracks($layer)]} {
            error "no $layer track grid"
        }
    }
    set checked 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set v67 {}
            set v78 [dict create]
            set shapes [dict create]
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set name [via_name $box]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {[string match {via6_7_*_1_1_*} $name]} {
                        lappend v67 [list $x $y]
                    } elseif {[string match {via7_8_*_1_1_*} $name]} {
                        dict lappend v78 $x $y
                    }
                    if {[$box getTechVia] ne "NULL"} {
                        set via [$box getTechVia]
                    } else {
                        set via [$box getBlockVia]
                    }
                    set origin_x [lindex [$box getViaXY] 0]
                    set origin_y [lindex [$box getViaXY] 1]
                    foreach part [$via getBoxes] {
                        set layer [$part getTechLayer]
                        if {$layer eq $m6 || $layer eq $m7} {
                            dict lappend shapes [expr {$origin_x / 1000}] [list $layer \
                                [expr {$origin_x + [$part xMin]}] [expr {$origin_y + [$part yMin]}] \
                                [expr {$origin_x + [$part xMax]}] [expr {$origin_y + [$part yMax]}]]
                        }
                    }
                } elseif {[$box getTechLayer] in [list $m6 $m7] && [$box getDX] < 200 && [$box getDY] < 200} {
                    dict lappend shapes [expr {([$box xMin] + [$box xMax]) / 2 / 1000}] [list [$box getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach cut $v67 {
                lassign $cut x y
                set y7 [in_line $v78 $x $y 272]
                set where [format "(%.3f, %.3f) um on %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net_name]
                if {$y7 eq {}} {
                    error "supply stack at $where: no single-cut V7 in line with its V6 cut"
                }
                set box6 {}
                set box7 {}
                set key [expr {$x / 1000}]
                foreach near [list [expr {$key - 1}] $key [expr {$key + 1}]] {
                    if {![dict exists $shapes $near]} {
                        continue
                    }
                    foreach shape [dict get $shapes $near] {
                        lassign $shape layer x1 y1 x2 y2
                        if {$x1 > $x || $x2 < $x} {
                            continue
                        }
                        if {$layer eq $m6 && $y1 <= $y && $y <= $y2} {
                            set box6 [merge $box6 [list $x1 $y1 $x2 $y2]]
                        } elseif {$layer eq $m7 && $y1 <= max($y, $y7) && min($y, $y7) <= $y2} {
                            set box7 [merge $box7 [list $x1 $y1 $x2 $y2]]
                        }
                    }
                }
                lassign $box6 x1 y1 x2 y2
                if {$y2 - $y1 != 32 || (($y1 + $y2) / 2 - $tracks(M6)) % $pitch(M6) != 0} {
                    error "supply stack at $where: M6 pad $box6 is not one track"
                }
                if {($x2 - $x1) * ($y2 - $y1) < $min_area6} {
                    error "supply stack at $where: M6 pad $box6 under the minimum area"
                }
                lassign $box7 x1 y1 x2 y2
                if {$x2 - $x1 != 32 || (($x1 + $x2) / 2 - $tracks(M7)) % $pitch(M7) != 0} {
                    error "supply stack at $where: M7 pad $box7 is not one track"
                }
                if {$y1 > min($y, $y7) - 27 || $y2 < max($y, $y7) + 27} {
                    error "supply stack at $where: M7 pad $box7 ends less than 11 nm beyond a cut (V6 at $y, V7 at $y7)"
                }
                if {($x2 - $x1) * ($y2 - $y1) < $min_area7} {
                    error "supply stack at $where: M7 pad $box7 under the minimum area"
                }
                incr checked
            }
        }
    }
    if {$checked == 0} {
        error "no single-cut supply stack found"
    }
    return $checked
}

proc merge {a b} {
    if {$a eq {}} {
        return $b
    }
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
}
