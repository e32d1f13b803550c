import sys

import klayout.db as db

# ARGUMENTS
# move_cell.py IN.gds OUT.gds
# Writes a copy in which the first standard cell placed in the top cell sits one site (0.48 um) east.
in_file, out_file = sys.argv[1:3]

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        print(f"move_cell: {name} at {instance.trans} moved by 0.48 um")
        instance.transform(db.Trans(db.Vector(round(0.48 / layout.dbu), 0)))
        break
else:
    sys.exit("move_cell: no standard cell found")
layout.write(out_file)
