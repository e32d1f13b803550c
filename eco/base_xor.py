import re
import sys

import klayout.db as db

# ARGUMENTS
# base_xor.py A.gds B.gds TECH_LEF LAYER_MAP
a_file, b_file, tech_lef, map_file = sys.argv[1:5]

# WIRING LAYERS
# Metal1 and every routing or cut layer above it in the technology LEF may differ. Their GDS layer
# numbers come from the layer map, so every other layer is compared, whatever the cells draw on it.
lef_layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", open(tech_lef).read(), re.M)
names = [name for name, kind in lef_layers if kind in ("ROUTING", "CUT")]
wiring = set(names[names.index("Metal1"):])
numbers = set()
for line in open(map_file):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and fields[0] in wiring:
        numbers.add(int(fields[2]))
if not numbers:
    sys.exit(f"xor: no wiring layer of {sorted(wiring)} found in {map_file}")

# LAYOUTS
layouts = []
for path in (a_file, b_file):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
a_layout, b_layout = layouts
if a_layout.top_cell().name != b_layout.top_cell().name:
    sys.exit(f"xor: top cells differ: {a_layout.top_cell().name} and {b_layout.top_cell().name}")

pairs = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))
base = sorted(pair for pair in pairs if pair[0] not in numbers)

# XOR
# Each layer is taken through the whole hierarchy from the top cell, so a cell moved, swapped or
# flipped shows on its shapes.
store = db.DeepShapeStore()

def region(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)

differ = 0
for pair in base:
    a_region = region(a_layout, pair)
    b_region = region(b_layout, pair)
    difference = a_region ^ b_region
    count = difference.count()
    if count:
        differ += 1
        box = difference.bbox()
        print(f"MISS layer {pair[0]}/{pair[1]}: {count} shapes differ, within "
              f"({box.left * a_layout.dbu:.3f} {box.bottom * a_layout.dbu:.3f}) "
              f"({box.right * a_layout.dbu:.3f} {box.top * a_layout.dbu:.3f}) um")
    else:
        print(f"ok layer {pair[0]}/{pair[1]}: {a_region.count()} shapes, no difference")

# B's wiring must differ from A's, or B's GDS was not made from B's database.
rewired = 0
for pair in sorted(pair for pair in pairs if pair[0] in numbers):
    if not (region(a_layout, pair) ^ region(b_layout, pair)).is_empty():
        rewired += 1
if not rewired:
    differ += 1
    print("MISS the wiring layers are equal too, so the second GDS holds no change")

print(f"xor: {len(base)} layers below Metal1 compared, {differ} differ; "
      f"{rewired} of the wiring layers {sorted(numbers)} differ, as they may")
sys.exit(1 if differ else 0)
