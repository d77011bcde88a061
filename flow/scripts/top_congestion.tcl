source flow/scripts/setup.tcl
read_db $out/6_1_groute.odb

# The congestion map is drawn from the global router's own grid, which a database does not keep, so
# the layout is routed globally again, with the global route stage's session and router flags
# (top_groute_session.tcl, -resistance_aware). The map needs the GUI.
source flow/scripts/top_groute_session.tcl
global_route -congestion_iterations $congestion_iterations -allow_congestion -resistance_aware

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1600 $out/6_1_congestion.png
gui::dump_heatmap Routing $out/reports/congestion.csv
exit
