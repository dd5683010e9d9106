include = "signoff/tas.limits.toml"
design = "designs/tas.json"

[files]
synth = "build/tas/1_synth.v"
def = "build/tas/final.def"
gds = "build/tas/final.gds"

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
lef = "build/tas/tile/tas_tile.lef"
lib = { slow = "build/tas/tile/tas_tile_slow.lib", typical = "build/tas/tile/tas_tile_typical.lib", fast = "build/tas/tile/tas_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"
