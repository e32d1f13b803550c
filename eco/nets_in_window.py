"""Wire of a list of nets inside a window of a routed DEF, for the ECO record.

    nets_in_window.py DEF NETS X0 Y0 X1 Y1

NETS lists net names one a line (the ECO's touched nets). Every routed segment of those nets is read,
and the script prints how many cross the window (in microns), the nets they belong to, and the highest
point that the nets reach east of X0. It fails on a DEF without a NETS section or on a listed net that
the DEF does not hold.
"""
import re
import sys

def_file, list_file = sys.argv[1:3]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
names = set(open(list_file).read().split())
text = open(def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
start = text.find("\nNETS ")
if not units or start < 0:
    sys.exit("nets_in_window: no UNITS or NETS section")
scale = float(units.group(1))
body = text[start:text.index("\nEND NETS", start)]

seen = set()
segments = 0
crossing = {}
highest = None
for entry in body.split(";\n"):
    match = re.match(r"\s*- (\S+)", entry)
    if not match or match.group(1) not in names:
        continue
    name = match.group(1)
    seen.add(name)
    for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        x = y = None
        for point in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)", piece):
            x = x if point.group(1) == "*" else int(point.group(1)) / scale
            y = y if point.group(2) == "*" else int(point.group(2)) / scale
            points.append((x, y))
        for a, b in zip(points, points[1:] + points[-1:]):
            segments += 1
            low_x, high_x = sorted((a[0], b[0]))
            low_y, high_y = sorted((a[1], b[1]))
            if high_x >= x0 and low_x <= x1 and high_y >= y0 and low_y <= y1:
                crossing[name] = crossing.get(name, 0) + 1
            if high_x >= x0:
                highest = high_y if highest is None else max(highest, high_y)
missing = names - seen
if missing:
    sys.exit(f"nets_in_window: {len(missing)} listed nets not in the DEF, such as {sorted(missing)[0]}")
print(f"nets_in_window: {len(names)} nets, {segments} segments, {sum(crossing.values())} cross "
      f"({x0:g}, {y0:g}) ({x1:g}, {y1:g}) um{': ' + ', '.join(sorted(crossing)) if crossing else ''}")
print(f"nets_in_window: highest point east of x = {x0:g} um: "
      f"{'none' if highest is None else f'{highest:.1f} um'}")
