import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

# ARGUMENTS
# layer_xor.py BASE.gds CHANGED.gds TECH_LEF LAYER_MAP LAYER_PROPERTIES [BASE_NAME CHANGED_NAME]; the
# names default to A and B.
a_file, b_file, tech_lef, map_file, properties_file = sys.argv[1:6]
a_name, b_name = sys.argv[6:8] if len(sys.argv) >= 8 else ("A", "B")

# LAYER NAMES
# The kit's layer properties name each layer and purpose.
names = {}
for entry in xml.parse(properties_file).getroot().iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
    if name and match:
        names[(int(match.group(1)), int(match.group(2)))] = name.strip()

# WIRING LAYERS
# Metal1 and every routing or cut layer above it in the technology LEF, as in the base-layer XOR.
lef_layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", open(tech_lef).read(), re.M)
routing = [name for name, kind in lef_layers if kind in ("ROUTING", "CUT")]
wiring = set(routing[routing.index("Metal1"):])
numbers = set()
for line in open(map_file):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and fields[0] in wiring:
        numbers.add(int(fields[2]))
if not numbers:
    sys.exit(f"layer_xor: no wiring layer of {sorted(wiring)} found in {map_file}")

# LAYOUTS
layouts = []
for path in (a_file, b_file):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
a_layout, b_layout = layouts
if a_layout.top_cell().name != b_layout.top_cell().name or a_layout.dbu != b_layout.dbu:
    sys.exit("layer_xor: the two layouts differ in top cell or database unit")

pairs = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))
if not pairs:
    sys.exit("layer_xor: no layers drawn")

# XOR
# Each layer is taken through the whole hierarchy from the top cell. The summary counts the drawing and
# filler purposes alone, since pins, text and boundaries make no mask.
store = db.DeepShapeStore()
mask_purposes = {0, 22}


def region(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


dbu = a_layout.dbu
masks = {}
base_masks = set()
print(f"{'layer':8} {'name':22} {'part':6} {a_name + ' shapes':>9} {b_name + ' shapes':>9} {'XOR area um2':>13}  result")
for pair in sorted(pairs):
    a_region = region(a_layout, pair)
    b_region = region(b_layout, pair)
    difference = a_region ^ b_region
    area = difference.area() * dbu * dbu
    part = "wiring" if pair[0] in numbers else "base"
    result = "differ" if not difference.is_empty() else "same"
    name = names.get(pair, "-")
    print(f"{pair[0]:>3}/{pair[1]:<4} {name:22} {part:6} {a_region.count():9d} {b_region.count():9d} {area:13.3f}  {result}")
    if pair[1] in mask_purposes:
        layer = names.get((pair[0], 0), str(pair[0])).split(".")[0]
        masks[layer] = masks.get(layer, False) or result == "differ"
        if part == "base" and result == "differ":
            base_masks.add(layer)

# MASKS
changed = sorted(layer for layer, differ in masks.items() if differ)
kept = sorted(layer for layer, differ in masks.items() if not differ)
print(f"layers that differ, the masks that {b_name} needs ({len(changed)}): {' '.join(changed) or 'none'}")
print(f"layers that are the same ({len(kept)}): {' '.join(kept) or 'none'}")

# VERDICT
# A metal-only change needs new masks on wiring layers alone, and at least one of them.
for layer in sorted(base_masks):
    print(f"MISS {layer} is a layer below Metal1 and differs")
if not changed:
    print("MISS no layer differs, so the second GDS holds no change")
sys.exit(1 if base_masks or not changed else 0)
