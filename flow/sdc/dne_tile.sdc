set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
create_clock -name clk -period [dict get {func 943 shift 5000} $mode] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test mode
# scan_en and test_mode select the mode: both low in func, both high in shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Every input comes from a register in the top and every output goes to one, up to 445 um away.
set input_budget [dict get {func 600 shift 2000} $mode]
set output_budget [dict get {func 600 shift 2000} $mode]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine inputs
set spine_inputs [get_ports {act_data* wgt_data* ctl_* rst_n}]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# results
set results [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -max $output_budget $results
set_output_delay {*}$outside -min 0 $results

# scan
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
