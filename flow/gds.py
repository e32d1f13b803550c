import sys

import klayout.db as db

# ARGUMENTS
# gds.py DEF GDS MAP TECH_LEF CELL_LEF MACRO_LEFS CELL_GDS MACRO_GDS
# The lists are separated by spaces.
def_file, gds_file, map_file, tech_lef, cell_lef, macro_lefs, cell_gds, macro_gds = sys.argv[1:9]

# CELL LAYOUTS
# Cells are taken from the kit's GDS, never from their LEF abstracts.
sources = []
for path in [cell_gds] + macro_gds.split():
    source = db.Layout()
    source.read(path)
    sources.append(source)

# DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = [tech_lef, cell_lef] + macro_lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = sources
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not cell.is_empty()]
missing += [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit(f"gds: no layout for {sorted(set(missing))[:10]}")

# PINS
# The decks take a block's pins as metal only where they are drawn on the drawing purpose, so the pin
# shapes of the top cell are copied from datatype 2 to datatype 0 of their layer.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    drawing = layout.layer(info.layer, 0)
    region = db.Region(shapes)
    top.shapes(drawing).insert(region)
    copied += region.count()

layout.write(gds_file)
print(f"gds: {top.name}, {layout.cells()} cells, {copied} pin shapes copied to the drawing purpose, wrote {gds_file}")
