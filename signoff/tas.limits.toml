kind = "block"
kit = "asap7"

# own logic only, the tiles and SRAMs are macros here
cells = 32000

[limits]
# 2% per rail in all, 0.5% of it inside the tiles
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# every SRAM counted as active
macro_mw.fakeram_256x128 = 6.0

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.008, 0.027]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# estimate and request ports
[[timing.port]]
name = ["est_*", "req_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# decision port
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# AHB-Lite slave
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload, decision to decision
[[goal]]
figure = "bench_hypothesis_tones_per_cycle"
min = 24.0

# request handshake to decision, without contention
[[goal]]
figure = "bench_request_latency_cycles"
max = 544

# outline at RTL freeze: tiles at 58%, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 88481
