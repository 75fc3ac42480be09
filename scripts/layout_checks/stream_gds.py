# GDS stream of a routed DEF

import pya

# Take the settings from klayout's -rd options: design, gds, lyt, lefs and cell_gds
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = globals().get("cell_gds", "").split()

# Read the DEF with the cells' GDS where there is one and the LEF views elsewhere
print(f"stream_gds: reading {design}")
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"stream_gds: top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")

# Write the stream
layout.write(gds)
print(f"stream_gds: wrote {gds}")
