include = "signoff/tas_tile.limits.toml"
design = "designs/tas_tile.json"

[files]
synth = "build/tas_tile/1_synth.v"
def = "build/tas_tile/final.def"
gds = "build/tas_tile/final.gds"

# the 1,200 MHz speed grade of release 2.0; the locked limits bound the period only at 892.8 ps
[[goal]]
figure = "period_ns"
max = 0.8333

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

# best key, compared straight from the pins: the sender keeps 165 ps, the receiver
# the rest of the 833.3 ps period
[[timing.port]]
name = ["west_best_*"]
modes = ["func"]
input_ns = [0.02, 0.165]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["east_best_*"]
modes = ["func"]
output_ns = [-0.02, 0.6683]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one register hop across a channel: half of the 833.3 ps period and the channel's 15 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.43165]
output_ns = [-0.02, 0.43165]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
