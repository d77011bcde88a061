source flow/scripts/setup.tcl

read_lef $tech_lef
foreach lef [concat [cell_lefs $place_vts] [macro_lefs $macros]] {
    read_lef $lef
}
read_libraries
read_verilog $out/1_synth.v
link_design $design

# core from the synthesized cell area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [[$inst getMaster] getArea] / double($micron * $micron)}]
}

# die at the aspect ratio whose core, inside the margin, holds the cells at the target utilization
set core_area [expr {$cell_area / $utilization}]
set span [expr {2 * $core_margin * ($aspect_ratio + 1)}]
set height [expr {($span + sqrt($span ** 2 - 4 * $aspect_ratio * (4 * $core_margin ** 2 - $core_area))) / (2 * $aspect_ratio)}]
lassign $die_step step_x step_y
set die_height [expr {round($height / $step_y) * $step_y}]
set die_width [expr {round($aspect_ratio * $die_height / $step_x) * $step_x}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# taps every 25 um, the kit's rule
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
set lines [list \
    [format "die          %.3f x %.3f um" $die_width $die_height] \
    [format "core         %.3f x %.3f um" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]] \
    [format "cell area    %.1f um2" $cell_area] \
    [format "utilization  %.1f %%" [expr {100 * $cell_area / $core_area}]]]
set report [open $out/reports/floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $out/2_1_floorplan.odb
