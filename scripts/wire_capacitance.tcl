# Wire and pin capacitance of every clock net and of every twentieth other signal net of the top, on the
# global route's estimate or on a SPEF, one net a line: name, signal type, wire capacitance, pin
# capacitance (fF, the larger of the corner's rise and fall values). Run by hand from the repository's
# root, LEVEL and BUILD_DIR set as for a stage, the parasitics chosen as in parasitics_session.tcl:
#   MEASURE_DB=<database> [MEASURE_SPEF=<spef>] MEASURE_OUT=<file> openroad -no_init -exit scripts/wire_capacitance.tcl
# Two such files are compared by scripts/wire_capacitance_ratio.py. A net that the timer cannot report
# stops the script.
source scripts/parasitics_session.tcl

proc largest {text label} {
    if {![regexp "$label: (\[0-9\]+\\.\[0-9\]+)(?:-(\[0-9\]+\\.\[0-9\]+))?" $text -> low high]} {
        error "no $label in the timer's report:\n$text"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

set channel [open $::env(MEASURE_OUT) w]
set index 0
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} { continue }
    incr index
    if {$type ne "CLOCK" && $index % 20 != 0} { continue }
    set name [string map {\\ {}} [$net getName]]
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    puts $channel "[$net getName] $type [largest $text {Wire capacitance}] [largest $text {Pin capacitance}]"
}
close $channel
