import pya

# layer map and reader settings of the kit, with the LEF files given in full, because the
# kit's file names them relative to the flow's own folder
technology = pya.Technology()
technology.load(kit_technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.paths_relative_to_cwd = True

# Every cell and macro is taken from its own GDS, never drawn from its LEF. A macro without
# a GDS stays an empty cell and is named below.
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError("expected one top cell, found %d" % len(top))

top_cell = top[0]
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0):
        empty.append(cell.name)
for name in sorted(empty):
    print("gds: no layout for %s" % name)

# no time stamps, so that the same layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print("gds: %s with %d cells" % (out_file, len(list(top_cell.called_cells())) + 1))
