# A hand-off GDS read back: one top cell of the level's name, and every macro that it must place.
# Run as: klayout -zz -rd gds=FILE -rd top=CELL -rd placed=NAME:COUNT,... -r flow/lib/read_gds.py
import sys

import pya

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"gds: FAIL {gds} has top cells {tops}, not {top}")
    sys.exit(1)

counts = {}
for instance in layout.top_cell().each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + instance.size()

failed = False
for entry in placed.split(","):
    name, wanted = entry.split(":")
    if counts.get(name, 0) != int(wanted):
        print(f"gds: FAIL {top} places {counts.get(name, 0)} of {name}, not {wanted}")
        failed = True

box = layout.top_cell().dbbox()
print(f"gds: {top} {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, "
      f"{layout.layers()} layers, {sum(counts.values())} placements at the top")
if failed:
    sys.exit(1)
print(f"gds: PASS {top}")
