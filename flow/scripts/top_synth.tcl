yosys -import

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/$level.tcl

# kit cells and macros as black boxes
set libs [cell_libs slow $synth_vts]
foreach lib $libs {
    read_liberty -lib -overwrite $lib
}
foreach lib [macro_libs $macros] {
    read_liberty -lib -overwrite $lib
}

# hardened blocks keep only their ports
set blackbox_args {}
foreach block $blocks {
    lappend blackbox_args --blackboxed-module $block
}
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$blackbox_args {*}$rtl_files
hierarchy -check -top $design

# read_slang leaves a black box's generate variables on its instances, which netlist readers refuse
foreach block $blocks {
    set dump [tee -q -s result.string dump $design/t:$block]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name $design/t:$block
    }
}

# hierarchy kept for timing
foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 $module*
}

# operand chains as carry-save trees and parallel-prefix carries, since the default lcu ripples
synth -top $design -flatten -noabc -arith_tree -extra-map +/choices/kogge-stone.v
opt -purge

# flops keep their register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops go to DFFHQN, which has a scan twin
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $libs *SEQ_[lindex $synth_vts 0]_*] {*}$dont_use_args
opt

# logic for delay at the clock period
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -D $abc_period -constr $constraints {*}$lib_args {*}$dont_use_args
setundef -zero

# Ports stay buses, as in the RTL: split into single bits they reached the layout as escaped names
# (\s_axis_tdata[0]), and the sign-off's netlist simulation found the RTL's ports s_axis_tdata,
# m_axis_tdata, scan_in and scan_out missing from both netlists.
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/reports/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.tmp.v

# cell counts of the whole level
proc count_cells {patterns} {
    if {![llength $patterns]} {
        return 0
    }
    set selection {}
    foreach pattern $patterns {
        lappend selection t:$pattern
    }
    regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> count
    return $count
}

tee -q -o $out/reports/synth_stat.txt stat -top $design {*}$lib_args
flatten
set counts [dict create]
dict set counts flops [count_cells {DFF* SDF*}]
dict set counts clock_gates [count_cells {ICG*}]
dict set counts macros [count_cells $macros]
dict set counts blocks [count_cells $blocks]
dict set counts ties [count_cells {TIE*}]
set all [count_cells {*}]
dict set counts logic [expr {$all - [tcl::mathop::+ {*}[dict values $counts]]}]
dict set counts total $all
set channel [open $out/reports/synth_cells.txt w]
dict for {kind count} $counts {
    puts $channel [format "%-12s %7d" $kind $count]
}
close $channel
puts [string trim [read [set channel [open $out/reports/synth_cells.txt]]]]
close $channel
