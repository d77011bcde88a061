# Global route guides of the top across vertical cuts of the spine, by layer and band: the tile rows,
# the bands above and below the SRAM row, and the SRAM row itself. A guide counts at a cut when it
# spans the cut's x by more than a micron. Run by hand from the repository's root, LEVEL and BUILD_DIR
# set as for a stage:
#   CUT_DB=<database with a global route> CUT_X="120 170 210 240" openroad -no_init -exit scripts/spine_cut.tcl
# The bands come from the floorplan: the tile rows' inner edges and the SRAMs' common row. A database
# without guides, or SRAMs on more than one row, stops it.
source flow/scripts/setup.tcl
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the SRAM row and the tile rows' inner edges
set sram_rows {}
set south_edge 0
set north_edge [$block getDieArea]
set north_edge [$north_edge yMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master in $macros} {
        lappend sram_rows [list [$box yMin] [$box yMax]]
    } elseif {$master in $blocks} {
        if {[$box yMin] == 0 || [$box yMax] < $north_edge / 2} {
            set south_edge [expr {max($south_edge, [$box yMax])}]
        } else {
            set north_edge [expr {min($north_edge, [$box yMin])}]
        }
    }
}
set sram_rows [lsort -unique $sram_rows]
if {[llength $sram_rows] != 1} {
    error "the SRAMs stand on [llength $sram_rows] rows, not one"
}
lassign [lindex $sram_rows 0] sram_bottom sram_top

proc band {y} {
    global south_edge north_edge sram_bottom sram_top
    if {$y < $south_edge} { return "south tile row" }
    if {$y > $north_edge} { return "north tile row" }
    if {$y < $sram_bottom} { return "below the SRAMs" }
    if {$y > $sram_top} { return "above the SRAMs" }
    return "over the SRAMs"
}

set guides 0
foreach cut $::env(CUT_X) {
    set at [expr {round($cut * $micron)}]
    array unset count
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            incr guides
            set box [$guide getBox]
            if {[$box xMin] < $at && [$box xMax] > $at && [$box dx] > $micron} {
                set key "[[$guide getLayer] getName] [band [expr {([$box yMin] + [$box yMax]) / 2}]]"
                incr count($key)
            }
        }
    }
    puts "cut at x $cut um"
    foreach key [lsort [array names count]] {
        puts [format "  %-24s %6d" $key $count($key)]
    }
}
if {$guides == 0} {
    error "the database holds no global route guides"
}
