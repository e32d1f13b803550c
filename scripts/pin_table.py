"""Signal pins of a DEF as a table for the floorplan: name, layer, centre x and y, width and height (um).

    pin_table.py DEF > TABLE

Supply pins are left out, since the power grid draws its own. A pin with more than one shape, or an
orientation other than N, stops the script rather than being written wrong.
"""
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    entries = re.split(r"\n(?=\s*- )", section.group(2).strip("\n"))
    rows = []
    for entry in entries:
        head = PIN.match(entry.splitlines()[0])
        if not head:
            sys.exit(f"pin_table: unparsed pin entry: {entry.splitlines()[0]}")
        name = head.group(1)
        if "SPECIAL" in entry and ("USE POWER" in entry or "USE GROUND" in entry):
            continue
        shapes = LAYER.findall(entry)
        places = PLACED.findall(entry)
        if len(shapes) != 1 or len(places) != 1:
            sys.exit(f"pin_table: {name} has {len(shapes)} shapes and {len(places)} placements")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y, orientation = places[0]
        if orientation != "N":
            sys.exit(f"pin_table: {name} is placed {orientation}, not N")
        x1, y1, x2, y2, x, y = (int(value) for value in (x1, y1, x2, y2, x, y))
        rows.append((name, layer, (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units,
                     (x2 - x1) / units, (y2 - y1) / units))
    if not rows:
        sys.exit("pin_table: no signal pin found")
    for name, layer, cx, cy, width, height in rows:
        print(f"{name} {layer} {cx:.3f} {cy:.3f} {width:.3f} {height:.3f}")


if __name__ == "__main__":
    main(sys.argv[1])
