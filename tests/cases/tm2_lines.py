#!/usr/bin/env python3
import sys

import klayout.db as db

# Writes a GDS with TopMetal2 (134/0) lines: a pair of 10 um wide, 200 um long lines at the
# spacing given in um, and beside them shapes that the rule must leave alone: a wide line alone,
# two 2 um lines 3 um apart, and two wide lines 3 um apart over only 40 um.
output, spacing = sys.argv[1], float(sys.argv[2])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_lines")
metal = layout.layer(134, 0)


def line(left, bottom, width, length):
    top.shapes(metal).insert(db.DBox(left, bottom, left + width, bottom + length))


line(0.0, 0.0, 10.0, 200.0)
line(10.0 + spacing, 0.0, 10.0, 200.0)
line(100.0, 0.0, 30.0, 200.0)
line(200.0, 0.0, 2.0, 200.0)
line(205.0, 0.0, 2.0, 200.0)
line(300.0, 0.0, 10.0, 40.0)
line(313.0, 0.0, 10.0, 40.0)
layout.write(output)
