# ECO 1 on the routed top of release 1.0; the grid stage of release 1.0 wrote the bump feed points
include = ["signoff/tas.limits.toml", "build/tas/7_grid.bumps"]
design = "designs/tas_eco1.json"

[vars]
tile_views = "build/tas_tile/views"

[files]
synth = "build/tas_eco1/1_synth.v"
def = "build/tas_eco1/final.def"
gds = "build/tas_eco1/final.gds"

# The ECO adds the new logic and removes the logic that it replaces, and moves no other cell.
# Ports, pins and outline stay. The clock tree gains the leaves of the new registers, so it
# is not kept.
[frozen]
start = "build/tas/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1: the names under except are the cells of the replaced logic, which the ECO removes (ECO 1 section of the specification)"
except = [
    # the 47 gates of the replaced logic, as the ECO stage lists them
    "_09426_",
    "_12232_",
    "_12233_",
    "_12234_",
    "_12235_",
    "_12236_",
    "_12237_",
    "_12238_",
    "_12239_",
    "_12240_",
    "_12241_",
    "_12242_",
    "_12243_",
    "_12244_",
    "_12245_",
    "_12246_",
    "_12247_",
    "_14399_",
    "_14401_",
    "_14444_",
    "_14457_",
    "_14458_",
    "load_slew5123",
    "output2566",
    "output2567",
    "output2568",
    "output2569",
    "output2570",
    "output2571",
    "output2572",
    "output2573",
    "output2574",
    "output2575",
    "output2576",
    "output2577",
    "output2578",
    "output2579",
    "output2580",
    "output2581",
    "output2582",
    "output2583",
    "output2584",
    "output2585",
    "output2586",
    "output2587",
    "output2588",
    "rebuffer3179",
]

# ECO figures, from the plan (ECO 1 section of the specification)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 47

[[goal]]
figure = "cells_added"
max = 469

[[goal]]
figure = "nets_rerouted"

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
