"""Small layouts that break a kit rule which sign-off's checks leave out, for the failing cases of
checks/gds_rules.py.

antenna: one transistor gate (2.0 x 0.13 um) whose poly joins a 1,000 um Metal1 wire with no diode, a cumulative
Metal1 ratio of about 1,150 against the limit of 200.
recommended: two TopMetal2 pairs 100 um long and 4 um apart, where TM2.bR wants 5 um: a line 10 um wide beside a
line 3 um wide, which the kit's table and the check's own measure both mark, and two lines 10 um wide, which only
the check's own measure marks.
"""
import sys

import klayout.db as db

kind, path = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fault")


def box(layer, datatype, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


if kind == "antenna":
    box(1, 0, 0.0, 0.0, 1.0, 2.0)        # Activ
    box(5, 0, 0.45, -0.3, 0.58, 2.3)     # GatPoly across it
    box(5, 0, 0.3, 2.3, 0.73, 2.73)      # poly landing
    box(6, 0, 0.435, 2.435, 0.595, 2.595)  # Cont on the landing
    box(8, 0, 0.3, 2.3, 1000.3, 2.6)     # Metal1 over the contact, 1,000 um long
elif kind == "recommended":
    box(134, 0, 0.0, 0.0, 100.0, 10.0)   # TopMetal2
    box(134, 0, 0.0, 14.0, 100.0, 17.0)  # TopMetal2, 4 um above
    box(134, 0, 0.0, 100.0, 100.0, 110.0)  # TopMetal2
    box(134, 0, 0.0, 114.0, 100.0, 124.0)  # TopMetal2, 4 um above
else:
    sys.exit(f"unknown kind {kind}")
layout.write(path)
