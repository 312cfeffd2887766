#!/usr/bin/env python3
"""Write a layout with one V0 inside an M1 wider than the V0, and one on an M1 of its own width (generated here).

  v0_m1_bad.py OUT.gds

Rule V0.M1.AUX.3 of the kit's deck must mark the first V0 and not the second.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("v0_m1")
    v0, m1, lisd = (layout.layer(number, 0) for number in (18, 19, 17))
    um = lambda *values: [round(value / layout.dbu) for value in values]
    # a vertical M1 of 18 nm over its V0, and a V0 in the middle of an M1 widened to 36 nm, as an M1 stub across
    # a pin widens it
    for x, width, inset in ((0.0, 0.018, 0.0), (0.5, 0.036, 0.009)):
        top.shapes(m1).insert(db.Box(*um(x, 0.0, x + width, 0.2)))
        top.shapes(v0).insert(db.Box(*um(x + inset, 0.091, x + inset + 0.018, 0.109)))
        top.shapes(lisd).insert(db.Box(*um(x + inset - 0.003, 0.05, x + inset + 0.021, 0.15)))
    layout.write(sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
