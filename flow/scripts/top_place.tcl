source flow/scripts/setup.tcl
read_db $out/3_pdn.odb
read_libraries
foreach name $blocks {
    read_liberty [block_view $name lib]
}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# macros stay where the floorplan put them
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partial_blockages {}
foreach spec $place_partial_blockages {
    lassign $spec x1 y1 x2 y2 percent
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $percent
    lappend partial_blockages $blockage
}
global_placement -timing_driven -density $place_density
foreach blockage $partial_blockages {
    odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

buffer_ports
repair_design
estimate_parasitics -placement
report_worst_slack -max
report_tns

# the worst paths only, since each pass over 70,000 cells is slow
repair_timing -setup -repair_tns 0
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/place_paths.txt
report_worst_slack -max > $out/reports/place_timing.txt
report_tns >> $out/reports/place_timing.txt
report_design_area >> $out/reports/place_timing.txt

# worst path of each kind that crosses the spine
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $blocks 0]" *]]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $macros 0]" *]]
set spine_report $out/reports/place_spine.txt
file delete $spine_report
foreach {kind option pins} [list \
    "spine drive to tile" -to [get_pins -quiet $tile_pins -filter "direction == input"] \
    "tile to collector" -from [get_pins -quiet $tile_pins -filter "direction == output"] \
    "into the SRAMs" -to [get_pins -quiet $sram_pins -filter "direction == input"] \
    "out of the SRAMs" -from [get_pins -quiet $sram_pins -filter "direction == output"] \
    "from the ports" -from [all_inputs] \
    "to the ports" -to [all_outputs]] {
    set channel [open $spine_report a]
    puts $channel "$kind"
    close $channel
    report_checks $option $pins -path_delay max -fields {slew cap fanout} -digits 1 >> $spine_report
}

# threshold voltage mix of the top's own cells, taps and fill aside
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
set report [open $out/reports/place_cells.txt w]
dict for {vt count} $vt_count {
    puts $report [format "%-3s %7d  %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "all %7d" $cells]
close $report

# cells added by repair and timing-driven placement need their supplies
global_connect
write_db $out/4_place.odb
