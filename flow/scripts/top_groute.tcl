source flow/scripts/setup.tcl
read_db $out/4_place.odb
read_libraries
foreach name $blocks {
    read_liberty [block_view $name lib]
}
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
# The clock is still ideal, and each pass to clear overflow takes about 90 s at this size, so the clock
# waits for its tree and overflow that five passes leave is reported, not cleared.
global_route -allow_congestion -congestion_iterations 5 -skip_large_fanout_nets 1000 \
    -congestion_report_file $out/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $out/reports/groute_timing.txt
report_tns >> $out/reports/groute_timing.txt

write_db $out/5_1_groute.odb
