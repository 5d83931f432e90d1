"""Copy of a GDS with one standard cell moved by one site, for the mask list's planted case."""

import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"mask_list_move: no cell {top_name}")

# Move the first instance of a logic cell one placement site to the east
site = int(round(0.054 / layout.dbu))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("NAND2", "NOR2", "INV", "AND2", "OR2")):
        instance.transform(db.Trans(site, 0))
        print(f"mask_list_move: moved {name} at {instance.trans} by {site} database units")
        break
else:
    sys.exit("mask_list_move: no logic cell found to move")
layout.write(target)
