"""Cells and area of a flat synthesized netlist by unit, for comparing steppings.

    area_by_unit.py CELL_LEF NETLIST [NETLIST ...]

A register or a named cell belongs to the unit that starts its name (u_refit.d_min_q -> u_refit,
g_bank[3].u_update -> g_bank). Synthesis names no gate, so a gate counts to the unit of the nearest
named cell that its output reaches, searched forward through gates; a gate that reaches only ports
counts to "ports". Macros and tie cells are left out. Several netlists give one column pair each.
"""
import collections
import re
import sys

OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s+(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def sizes(lef):
    table = {}
    for block in re.split(r"\nMACRO ", open(lef).read())[1:]:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block)
        table[block.split()[0]] = float(size.group(1)) * float(size.group(2))
    return table


def unit_of(name):
    name = name.lstrip("\\")
    return re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else None


def units(path, area):
    text = open(path).read()
    cells = {}
    readers = collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(text):
        if master.startswith("sg13g2_tie"):
            continue
        if master not in area:
            sys.exit(f"area_by_unit: {master} has no size in the LEF")
        outputs = []
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if pin in OUTPUTS:
                outputs.append(net)
            elif net:
                readers[net].append(name)
        cells[name] = (master, outputs)
    if not cells:
        sys.exit(f"area_by_unit: no cell found in {path}")

    owner = {}
    for name in cells:
        if unit_of(name):
            owner[name] = unit_of(name)

    def search(start):
        seen = {start}
        frontier = [start]
        while frontier:
            found = collections.Counter()
            following = []
            for name in frontier:
                for net in cells[name][1]:
                    for reader in readers.get(net, ()):
                        if reader in owner:
                            found[owner[reader]] += 1
                        elif reader not in seen:
                            seen.add(reader)
                            following.append(reader)
            if found:
                return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = following
        return "ports"

    table = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, _) in cells.items():
        unit = owner.get(name) or search(name)
        table[unit][0] += 1
        table[unit][1] += area[master]
    return table


def main():
    area = sizes(sys.argv[1])
    tables = [units(path, area) for path in sys.argv[2:]]
    names = sorted(set().union(*tables), key=lambda unit: -tables[-1].get(unit, [0, 0.0])[1])
    print("unit " + " ".join(f"cells{n} area{n}_um2" for n in range(len(tables))))
    for unit in names + ["total"]:
        row = []
        for table in tables:
            if unit == "total":
                cells, area_sum = sum(v[0] for v in table.values()), sum(v[1] for v in table.values())
            else:
                cells, area_sum = table.get(unit, [0, 0.0])
            row.append(f"{cells} {area_sum:.0f}")
        print(unit, " ".join(row))


if __name__ == "__main__":
    main()
