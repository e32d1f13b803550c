import sys

import klayout.db as db

# ARGUMENTS
# metal_density.py LAYOUT.gds WINDOW_UM STEP_UM
gds_file, window, step = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])

# GDS LAYERS
# Drawing and filler shapes count, slits do not, as in the kit's density deck.
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
drawing, filler, slit = 0, 22, 24

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# DIE
# The outline is the top cell's own boundary shape, else its extent.
index = layout.find_layer(189, 4)
boundary = db.Region(top.shapes(index)) if index is not None else db.Region()
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
if die.empty() or die.area() == 0:
    sys.exit("density: the layout has no extent")


# WINDOWS
# Windows step across the die from its lower left corner, with one more set against the upper and right
# edges where the steps fall short of them, as the kit's deck places them. A die narrower than the
# window gets one window, clipped to the die.
def starts(low, high, size, pitch):
    if high - low <= size:
        return [low]
    positions = []
    position = low
    while position + size <= high:
        positions.append(position)
        position += pitch
    if positions[-1] + size < high:
        positions.append(high - size)
    return positions


size, pitch = round(window / dbu), round(step / dbu)
windows = [db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
           for x in starts(die.left, die.right, size, pitch)
           for y in starts(die.bottom, die.top, size, pitch)]

# DENSITY
print(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um; {len(windows)} windows of {window:g} um "
      f"at a step of {step:g} um, clipped to the die ({windows[0].width() * dbu:.2f} x {windows[0].height() * dbu:.2f} um)")
print(f"{'layer':10} {'die':>7} {'window min':>11} {'at x um':>8} {'window max':>11} {'at x um':>8}")
for name, number in metals:
    metal = (shapes(number, drawing) + shapes(number, filler)) - shapes(number, slit)
    if metal.is_empty():
        print(f"{name:10} {'not drawn':>7}")
        continue
    metal.merge()
    total = (metal & db.Region(die)).area() / die.area()
    densities = sorted(((metal & db.Region(box)).area() / box.area(), box.left * dbu) for box in windows)
    (low, low_x), (high, high_x) = densities[0], densities[-1]
    print(f"{name:10} {100 * total:6.1f}% {100 * low:10.1f}% {low_x:8.0f} {100 * high:10.1f}% {high_x:8.0f}")
