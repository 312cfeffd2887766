#!/usr/bin/env python3
"""Write the test layouts of the deck signoff/decks/short_edge_gaps.drc (generated here, never committed).

  short_edge_gaps.py bad OUT.gds    each rule of the deck broken once on each of M1, M2 and M3, 1 nm short
  short_edge_gaps.py good OUT.gds   the same shapes at exactly each rule's gap, and side-to-side wires at 18 nm

The bad layout must give one marker of each rule on each layer (12 markers), the good one none.
"""

import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30}
# rule: (first wire's tip width, second wire's tip width or None for a side, gap in nm)
CASES = {"S.2": (18, None, 25), "S.3": (30, 30, 27), "S.4": (18, 18, 31), "S.5": (30, 18, 31)}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bad", "good"):
        print(__doc__)
        return 2
    short = 1 if sys.argv[1] == "bad" else 0
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gaps")
    for row, (name, number) in enumerate(LAYERS.items()):
        shapes = top.shapes(layout.layer(number, 0))
        for column, (first, second, gap) in enumerate(CASES.values()):
            x, y = column * 2000, row * 2000
            gap -= short
            # a horizontal wire ending at x + 500, its tip `first` nm wide
            shapes.insert(db.Box(x, y, x + 500, y + first))
            if second is None:
                # a vertical wire whose long side faces the tip
                shapes.insert(db.Box(x + 500 + gap, y - 300, x + 518 + gap, y + 300))
            else:
                shapes.insert(db.Box(x + 500 + gap, y, x + 1000 + gap, y + second))
        # two long wires side by side at the side-to-side minimum of 18 nm, which no rule here measures
        shapes.insert(db.Box(9000, row * 2000, 9500, row * 2000 + 18))
        shapes.insert(db.Box(9000, row * 2000 + 36, 9500, row * 2000 + 54))
    layout.write(sys.argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
