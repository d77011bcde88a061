source flow/scripts/setup.tcl
read_db $out/6_0_groute.odb
set_placement_padding -global -left $place_padding -right $place_padding
source flow/scripts/top_groute_session.tcl
if {![grt::have_routes]} {
    error "the database holds no global route"
}
estimate_parasitics -global_routing
report_worst_slack -max > $out/reports/groute_repair_timing.txt
report_tns >> $out/reports/groute_repair_timing.txt
report_worst_slack -min >> $out/reports/groute_repair_timing.txt

# Repair on the routed estimate, then legalise and reroute what moved. The incremental route keeps the
# timing-aware layer assignment (-resistance_aware): without it, on a saved route of the trunk's tree
# (runs/top_backend.rst), the nets that the repair made or moved were laid on the lower layers when the
# incremental route ended, and setup went from +16.3 ps (end of repair) to -55.7 ps; with it, +8.6 ps.
# The route ends faster wires than the repair saw on some SRAM data inputs, whose hold needs 50 ps, so hold
# read -9.9 ps after the first pass on that route.
global_route -start_incremental -resistance_aware
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 0
# delay cells free for hold repair, as in the clock tree stage
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> $out/reports/groute_repair_timing.txt
report_tns >> $out/reports/groute_repair_timing.txt
report_worst_slack -min >> $out/reports/groute_repair_timing.txt

# A second pass of setup and hold repair followed here on earlier builds. On the build of c6ecacf its
# incremental route kept overflow (GRT-0116) after 16 hold buffers and 609 resized cells, and a whole route
# of the design after it lost the repaired nets' layer assignment (setup -388 ps on the scan enable tree).
# The stage now ends with the first pass, and the ECO stage on the routed database takes the rest.
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/groute_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out/reports/groute_paths.txt
report_worst_slack -max >> $out/reports/groute_repair_timing.txt
report_tns >> $out/reports/groute_repair_timing.txt
report_worst_slack -min >> $out/reports/groute_repair_timing.txt
report_design_area >> $out/reports/groute_repair_timing.txt

global_connect
write_db $out/6_1_groute.odb
