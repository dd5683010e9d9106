# the grid stage writes the bump feed points as [power] sources
include = ["signoff/tas.limits.toml", "build/tas/7_grid.bumps"]
design = "designs/tas.json"

[vars]
tile_views = "build/tas_tile/views"

[files]
synth = "build/tas/1_synth.v"
def = "build/tas/final.def"
gds = "build/tas/final.gds"

# the 1,200 MHz speed grade of release 2.0; the locked limits bound the period only at 892.8 ps
[[goal]]
figure = "period_ns"
max = 0.8333

# release 2.3, power recovery as a drop-in for release 2.2 (169.93 mW)
[[goal]]
figure = "power_mw"
max = 150.0

# the limit of release 2.1 and a limit one step low in the offset stage
[[fault]]
patch = "tests/faults/limit_255.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/limit_253.patch"
fails = "bench"

# The clock gating testbench from the ports alone, one run a test. The mutant check builds it
# on a flattened copy of the design, which has none of the instances that the probes name.
[[extra_bench]]
top = "tas_gating_tb"
files = ["tb/tas_reference_pkg.sv", "tests/tas_gating_ports.sv", "tests/tas_gating_tb.sv"]
plusargs = ["+test=idle_first_cycle", "+test=reset_alone", "+test=definition_while_stopped", "+test=estimate_into_stopped_slot"]

[[mode]]
name = "func"
sdc = ["constraints/tas_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tas_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "tas_tile"
lef = "$tile_views/tas_tile.lef"
gds = "build/tas_tile/final.gds"
lib = { slow = "$tile_views/tas_tile_slow.lib", typical = "$tile_views/tas_tile_typical.lib", fast = "$tile_views/tas_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

# reset pins, each into the two-flop synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "the specification makes both reset pins asynchronous; each is synchronized on both edges in its own domain"

# bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_fabric.request", "u_bridge.u_core.acknowledge"]
reason = "request and acknowledge of the bridge handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset.logic_stage", "u_core_reset.logic_stage"]
reason = "each domain's reset also clears the handshake of the other side, through a two-flop synchronizer there"

# held address, write flag and data, read by the core only after the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_fabric.hold_addr", "u_bridge.u_fabric.hold_write", "u_bridge.u_fabric.hold_data"]
reason = "loaded only while request and acknowledge are low, so stable from the request edge until the acknowledge returns"

# read data, held by the core while acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_core.read_data"]
reason = "held from the acknowledge edge until the request falls, and read by the fabric side after the synchronized acknowledge"

# AHB-Lite bus of 32 bits over 16-bit definitions
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the definition registers are 16 bits wide, so the upper half of the read data is driven low"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_htrans[0]"]
reason = "writes take the lower 16 bits of the data, and only htrans[1] tells a NONSEQ or SEQ transfer from IDLE or BUSY"
