import sys
import pya

design = globals()["design"]
def_file = globals()["def_file"]
out_file = globals()["out_file"]
lefs = globals()["lefs"].split()
cell_gds = globals()["cell_gds"].split()
layer_tech = globals()["layer_tech"]

# layer map and reader options of the platform, with the LEFs given by absolute path
tech = pya.Technology()
tech.load(layer_tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# Standard cells come in empty, to be filled from their own GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge: no cell {design} in {def_file}")

masters = {layout.cell(index).name for index in top.each_child_cell()}
for gds in cell_gds:
    layout.read(gds)

# every master used must now have a layout of its own
empty = sorted(name for name in masters
               if layout.cell(name).is_empty() and not name.startswith("VIA"))
if empty:
    sys.exit("merge: no layout for " + ", ".join(empty[:20]))

# keep only the design's own tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)
# no time stamps, so that the same layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out_file, options)
print(f"merge: {design} with {len(masters)} masters written to {out_file}")
