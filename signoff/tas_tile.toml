include = "signoff/tas_tile.limits.toml"
design = "designs/tas_tile.json"

[files]
synth = "build/tas_tile/1_synth.v"
def = "build/tas_tile/final.def"
gds = "build/tas_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tas_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tas_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

# best key, compared straight from the pins
[[timing.port]]
name = ["west_best_*"]
modes = ["func"]
input_ns = [0.02, 0.165]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["east_best_*"]
modes = ["func"]
output_ns = [-0.02, 0.7278]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one register hop across a channel
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.4614]
output_ns = [-0.02, 0.4614]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
