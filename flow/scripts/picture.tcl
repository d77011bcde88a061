source flow/scripts/setup.tcl
read_db $::env(PICTURE_DB)

# cells, macros and signal routes, without the supply wiring that would hide them
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_OUT)
