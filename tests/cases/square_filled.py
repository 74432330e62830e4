import sys

import klayout.db as db

# BAD INPUT
# A copy of a filled GDS with a Metal3 fill cell placed 100 um in from the die's northeast corner and a 10 um
# Metal3 box 150 um in, both inside the seal ring and in the square.
source, output = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
fill = layout.cell("FILL_METAL3_LARGE")
if fill is None:
    sys.exit(f"square_filled: {source} has no FILL_METAL3_LARGE cell")

corner = top.dbbox().p2
top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(corner.x - 100.0, corner.y - 100.0)))
top.shapes(layout.layer(30, 0)).insert(db.DBox(corner.x - 160.0, corner.y - 160.0, corner.x - 150.0, corner.y - 150.0))
layout.write(output)
print(f"square_filled: FILL_METAL3_LARGE at {corner.x - 100.0:.1f} {corner.y - 100.0:.1f} um, "
      f"Metal3 box at {corner.x - 160.0:.1f} {corner.y - 160.0:.1f} um")
