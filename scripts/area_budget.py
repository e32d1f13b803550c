"""Cell area by source at each stage of a layout, from the stages' DEF files.

    area_budget.py CELL_LEF DEF...

Each cell counts to one source by its name or master: flops (plain or scan), logic (the rest of the
synthesized netlist), tie cells, spares (spare_*), repair buffers (rebuffer*, split*, load_slew* and
the like), hold buffers (hold*), port and SRAM output buffers (input*, output*, sram_out*), the clock
tree (clk_*, clkbuf*, clknet*) and antenna cells. Fill cells are listed apart and count to no total;
macros are left out. A master without a size in the LEF stops the script.
"""
import collections
import re
import sys

SOURCES = ["flops", "logic", "tie", "spares", "repair", "hold", "port and SRAM buffers", "clock tree",
           "antenna"]


def sizes(lef):
    table = {}
    for block in re.split(r"\nMACRO ", open(lef).read())[1:]:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block)
        table[block.split()[0]] = float(size.group(1)) * float(size.group(2))
    return table


def source(name, master):
    name = name.replace("\\", "")
    if master.startswith("sg13g2_fill"):
        return "fill"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"(clk_|clkbuf|clknet|cts)", name):
        return "clock tree"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"(rebuffer|split|wire|max_length|gate_sizing|load_slew|repair|buffer)", name):
        return "repair"
    if re.match(r"(input|output)\d", name) or name.startswith("sram_out"):
        return "port and SRAM buffers"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_s?dfr", master):
        return "flops"
    return "logic"


def main():
    table = sizes(sys.argv[1])
    print("stage " + " | ".join(SOURCES) + " | total | cells | fill")
    for path in sys.argv[2:]:
        text = open(path).read()
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        area = collections.Counter()
        count = collections.Counter()
        for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
            if master.startswith("RM_"):
                continue
            if master not in table:
                sys.exit(f"area_budget: no size for {master} in {sys.argv[1]}")
            kind = source(name, master)
            area[kind] += table[master]
            count[kind] += 1
        total = sum(area[kind] for kind in SOURCES)
        cells = sum(count[kind] for kind in SOURCES)
        print(path + " " + " | ".join(f"{area[kind]:.0f}" for kind in SOURCES)
              + f" | {total:.0f} | {cells} | {area['fill']:.0f}")


if __name__ == "__main__":
    main()
