source flow/scripts/setup.tcl
file delete $out/4_checks.txt
read_db $::env(CHECK_DB)
read_libraries

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures [dict create]

# constraints that match nothing
tee -variable sdc_log -quiet [list read_sdc $sdc_file]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        dict lappend failures sdc $line
    }
}

# unconstrained endpoints, unclocked registers and loops
tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay]
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        dict lappend failures constrained $line
    }
}

# macros fixed, on the manufacturing grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        dict lappend failures macros "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        dict lappend failures macros "$name at ($x $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        dict lappend failures macros "$name lies outside the core"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            dict lappend failures macros "$name overlaps [$other getName]"
        }
    }
    lappend placed_macros $inst
}

# every supply pin on a supply net of its kind, and each supply net in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            dict lappend failures supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
set supply_kinds {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend supply_kinds [$net getSigType]
    if {![llength [$net getBTerms]]} {
        dict lappend failures supplies "[$net getName] has no block pin"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        dict lappend failures supplies "[$net getName]: $message"
    }
}

foreach kind {POWER GROUND} {
    if {$kind ni $supply_kinds} {
        dict lappend failures supplies "no $kind net"
    }
}

set lines {}
foreach check {sdc constrained macros supplies} {
    if {[dict exists $failures $check]} {
        set items [dict get $failures $check]
        lappend lines "$check: FAIL, [llength $items] items"
        foreach item [lrange $items 0 49] {
            lappend lines "    $item"
        }
    } else {
        lappend lines "$check: pass"
    }
}
set report [open $out/reports/checks.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[dict size $failures]} {
    error "placement checks failed: [dict keys $failures]"
}
file copy $out/reports/checks.txt $out/4_checks.txt
