import json
import re
import sys

GROUPS = ["total", "macro", "sequential", "clock", "combinational"]
HEADINGS = ["total", "macros", "sequential", "clock", "combinational"]


def fail(text):
    print(f"MISS {text}")
    sys.exit(1)


def corner_log(path):
    figures = {}
    corner = None
    estimates = []
    done = False
    with open(path) as log:
        for line in log:
            if line.startswith("MISS "):
                fail(f"{path}: {line[5:].strip()}")
            if line.startswith("corner "):
                corner = line.split()[1]
            elif line.startswith("power "):
                match = re.fullmatch(r"power (\w+) ([0-9]+\.[0-9]+) mW", line.strip())
                if not match:
                    fail(f"{path}: unparsed line: {line.strip()}")
                figures[match.group(1)] = float(match.group(2))
            elif line.startswith("estimate "):
                estimates.append(line.split()[1])
            elif line.startswith("power_corners: ") and line.strip().endswith(" done"):
                done = True
    if corner is None or not done:
        fail(f"{path}: no corner line or the run did not finish")
    for group in GROUPS:
        if group not in figures:
            fail(f"{path}: no figure for {group}")
    return corner, figures, estimates


# TYPICAL CORNER
# The sign-off run's own figures, cited as they stand.
def signoff_figures(path):
    with open(path) as file:
        report = json.load(file)
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{path}: no passing power check")
    total_item = [item["text"] for item in power["items"] if item["name"] == "total"]
    match = re.search(r"corner (\S+)$", total_item[0]) if total_item else None
    if not match:
        fail(f"{path}: the power total names no corner")
    figures = {}
    for group in GROUPS:
        key = "power_mw" if group == "total" else f"{group}_power_mw"
        value = power["figures"].get(key, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path}: no figure {key}")
        figures[group] = float(value)
    return report["name"], match.group(1), figures


level, typical_corner, typical = signoff_figures(sys.argv[1])
rows = [(typical_corner, typical, [], f"sign-off, {sys.argv[1]}")]
for path in sys.argv[2:]:
    corner, figures, estimates = corner_log(path)
    rows.append((corner, figures, estimates, path))
order = {"slow": 0, "typ": 1, "fast": 2}
rows.sort(key=lambda row: order.get(row[0].split("_")[0], 3))
if [row[0].split("_")[0] for row in rows] != ["slow", "typ", "fast"]:
    fail("the corners are not exactly slow, typical and fast")

print(f"level {level}")
print(f"{'corner':<18}" + "".join(f"{heading:>15}" for heading in HEADINGS) + "  source")
for corner, figures, estimates, source in rows:
    mark = "*" if estimates else ""
    cells = [f"{figures[group]:.2f}{mark if group in ('total', 'macro') else ''}" for group in GROUPS]
    print(f"{corner:<18}" + "".join(f"{cell:>15}" for cell in cells) + f"  {source}")
worst = max(rows, key=lambda row: row[1]["total"])
print(f"worst {worst[0]} {worst[1]['total']:.2f} mW")
marked = [name for row in rows for name in row[2]]
print("estimate " + (" ".join(marked) + " lack power data (marked *)" if marked else "none"))
