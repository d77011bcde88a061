kind = "block"
kit = "asap7"
cells = 32000                  # twice the estimate of 16,000 for the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 3.0

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# west edge, stream in: the backprojector abuts
[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.380]
load_ff = 5.0

# east edge, stream out: the image writer sits farther away
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.425]
load_ff = 10.0

# every other port in func, all west-edge inputs
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_row_cycles"
max = 216
