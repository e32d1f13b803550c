"""Congestion map of a global route, from its route guides.

    congestion_map.py GUIDES DEF PNG CHANNEL_Y1 CHANNEL_Y2 ADJUSTMENTS

Each guide box is a run of gcells on one layer; a gcell that a run of two or more covers carries one
track of demand on that layer. A box of a single gcell is a pin's or a via's access and is left out. A layer's capacity in a gcell is its tracks across the gcell (0.48 um pitch on the
vertical layers Metal2 and Metal4, 0.42 um on the horizontal Metal3 and Metal5) less the router's
adjustment for the layer, and none on Metal2 to Metal4 over a macro. This is our own estimate from the
guides, not the router's count: it ranks places and compares layouts at the same stage; the router's
overflow by layer stands in its own log.

The map draws each gcell's demand over capacity, summed over the layers, from white (none) through
yellow (half) to red (full) and black (over full). It prints the mean and the largest ratio in the
channel between CHANNEL_Y1 and CHANNEL_Y2 (um) and over the whole core, and the gcells over full.
"""
import re
import struct
import sys
import zlib

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}


def read_guides(path):
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH:
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
            elif len(fields) == 5 and fields[4].startswith("Metal1"):
                continue
            elif len(fields) == 5 and fields[4].startswith("Metal"):
                raise SystemExit(f"congestion_map: guide on {fields[4]}, which the signals may not use")
    if not boxes:
        raise SystemExit(f"congestion_map: no guide boxes in {path}")
    return boxes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    sizes = {"RM_IHPSG13_2P_512x16_c2_bm_bist": (402.61, 219.77), "RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34)}
    for match in re.finditer(r"- (\S+) (RM_\S+) \+ \w+ \( (\d+) (\d+) \) (\w+)", components):
        width, height = sizes[match.group(2)]
        x, y = int(match.group(3)), int(match.group(4))
        macros.append((x, y, x + round(width * units), y + round(height * units)))
    if len(macros) != 10:
        raise SystemExit(f"congestion_map: {len(macros)} macros in {path}, expected 10")
    return units, die, macros


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(ratio):
    if ratio > 1.0:
        return (0, 0, 0)
    if ratio < 0.5:
        return (255, 255, round(255 * (1 - 2 * ratio)))
    return (255, round(255 * (2 - 2 * ratio)), 0)


def main():
    guides, def_file, picture, y1, y2, adjustments = sys.argv[1:7]
    adjust = dict(zip(adjustments.split()[0::2], map(float, adjustments.split()[1::2])))
    boxes = read_guides(guides)
    units, die, macros = read_def(def_file)
    # The gcell is the smallest guide side.
    gcell = min(min(x2 - x1, yb - ya) for x1, ya, x2, yb, _ in boxes)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}
    for x1, ya, x2, yb, layer in boxes:
        if x2 - x1 <= gcell and yb - ya <= gcell:
            continue
        for row in range(max(0, ya // gcell), min(rows, (yb - 1) // gcell + 1)):
            for column in range(max(0, x1 // gcell), min(columns, (x2 - 1) // gcell + 1)):
                demand[layer][row][column] += 1
    size = gcell / units

    def over_macro(row, column):
        cx, cy = (column + 0.5) * gcell, (row + 0.5) * gcell
        return any(a <= cx <= c and b <= cy <= d for a, b, c, d in macros)

    ratio = [[0.0] * columns for _ in range(rows)]
    total_demand = [[0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            blocked = over_macro(row, column)
            need = 0
            have = 0.0
            for layer, pitch in PITCH.items():
                need += demand[layer][row][column]
                if blocked and layer != "Metal5":
                    continue
                have += size / pitch * (1.0 - adjust.get(layer, 0.0))
            total_demand[row][column] = need
            ratio[row][column] = need / have if have else (float("inf") if need else 0.0)
    scale = max(1, round(4 * 28.8 / size))
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line += list(colour(ratio[row][column])) * scale
        pixels += line * scale
    png(picture, pixels, columns * scale, rows * scale)

    low, high = float(y1) * units, float(y2) * units
    channel = [ratio[row][column] for row in range(rows) for column in range(columns)
               if low <= (row + 0.5) * gcell <= high]
    everywhere = [ratio[row][column] for row in range(rows) for column in range(columns)]
    full = sum(1 for value in everywhere if value > 1.0)
    worst = max((ratio[row][column], row, column) for row in range(rows) for column in range(columns))
    print(f"congestion: gcell {size:.1f} um, {columns} x {rows}, {len(boxes)} guide boxes")
    print(f"congestion: channel mean {sum(channel) / len(channel):.3f}, largest {max(channel):.3f} of capacity")
    print(f"congestion: core mean {sum(everywhere) / len(everywhere):.3f}, largest {worst[0]:.3f} at "
          f"({worst[2] * size:.1f}, {worst[1] * size:.1f}) um, {full} gcells over full")
    print(f"congestion: wrote {picture}")


if __name__ == "__main__":
    main()
