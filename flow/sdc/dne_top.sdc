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

# The SRAMs have a typical view only, so their own delays carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# test mode
# scan_en and test_mode select the mode: both low in func, both high in shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge, stream in and control
set west_inputs [get_ports {rst_n s_axis_tvalid s_axis_tlast s_axis_tdata* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max [dict get {func 380 shift 2000} $mode] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# scan_in reaches only the SI pins of the tiles' first scan flops, through buffers (proved on the final
# netlists by scripts/scan_in_paths.py), and scan_en holds SI unselected in func mode, so no setup path
# starts at scan_in there; its hold check stays
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
}

# The backprojector abuts the west edge, so tready gets the input budget.
set_output_delay {*}$outside -max [dict get {func 380 shift 2000} $mode] [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# west edge, scan out
set_output_delay {*}$outside -max [dict get {func 425 shift 2000} $mode] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# east edge, stream out
set_output_delay {*}$outside -max [dict get {func 425 shift 2000} $mode] [get_ports m_axis_*]
set_output_delay {*}$outside -min 0 [get_ports m_axis_*]
