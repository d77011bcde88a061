source flow/scripts/setup.tcl
read_db $out/4_place.odb

# cells and macros, without the supply wiring that would hide them
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/reports/place.png
