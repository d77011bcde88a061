source flow/scripts/setup.tcl
read_db $out/3_pdn.odb
read_libraries
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

buffer_ports
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/place_paths.txt
report_worst_slack -max > $out/reports/place_timing.txt
report_tns >> $out/reports/place_timing.txt
report_design_area >> $out/reports/place_timing.txt

# threshold voltage mix, taps and fill aside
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
