# Clock arrival at every register clock pin (CLK) and every SRAM and tile clock pin (clk) of the top at
# the slow corner, one pin a line (name, latest rising arrival in ps, with the constraints' derates), on
# the parasitics chosen as in parasitics_session.tcl. Run by hand from the repository's root, LEVEL and
# BUILD_DIR set as for a stage:
#   MEASURE_DB=<database> [MEASURE_EXTRACT=1] MEASURE_OUT=<file> openroad -no_init -exit scripts/clock_arrivals.tcl
# Two such files are compared by scripts/clock_growth.py. A clock pin without an arrival stops the script.
source scripts/parasitics_session.tcl
set channel [open $::env(MEASURE_OUT) w]
set count 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    puts $channel "[get_full_name $pin] $arrival"
    incr count
}
close $channel
if {$count == 0} {
    error "no clock pins"
}
