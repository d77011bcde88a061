include = "signoff/dne_tile.limits.toml"
design = "designs/dne_tile.json"

[files]
synth = "build/dne_tile/1_synth.v"
odb = "build/dne_tile/6_final.odb"
gds = "build/dne_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dne_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dne_tile.sdc"]

# the tile's own port budgets: spine drive registers in the top feed the
# inputs from up to 445 um away, and the outputs go to the collector input
# register, so both sides get most of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode holds the top's SRAM enables low, and the tile has no SRAM, so it carries the port unread to keep the tile's test ports the same as the top's"
