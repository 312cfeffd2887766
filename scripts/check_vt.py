#!/usr/bin/env python3
"""Hold the SLVT share of the standard cells in a DEF to the specification's limit."""

import re
import sys

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLDS = {"L": "LVT", "SL": "SLVT"}


def main():
    if len(sys.argv) != 3:
        print("usage: check_vt.py LAYOUT.def LIMIT_PERCENT")
        return 2
    path, limit = sys.argv[1], float(sys.argv[2])

    text = open(path).read()
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        print(f"FAIL  {path} has no COMPONENTS section")
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print(f"FAIL  {len(masters)} components read, {section.group(1)} declared")
        return 1

    counts = {"LVT": 0, "SLVT": 0, "other": 0, "fill and taps": 0, "macros": 0}
    others = set()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            counts["macros"] += 1
        elif PHYSICAL.match(master):
            counts["fill and taps"] += 1
        elif match.group(2) in THRESHOLDS:
            counts[THRESHOLDS[match.group(2)]] += 1
        else:
            counts["other"] += 1
            others.add(master)

    cells = counts["LVT"] + counts["SLVT"] + counts["other"]
    print(f"{path}: {cells} standard cells, LVT {counts['LVT']}, SLVT {counts['SLVT']}, other {counts['other']}"
          f" (left out: {counts['fill and taps']} fill, decap and tap cells, {counts['macros']} macros)")
    if others:
        print("other thresholds: " + ", ".join(sorted(others)[:8]) + (" ..." if len(others) > 8 else ""))
    if cells == 0:
        print("FAIL  no standard cells")
        return 1

    share = 100.0 * counts["SLVT"] / cells
    passed = share <= limit
    print(("pass  " if passed else "FAIL  ") + f"SLVT share {share:.1f}% of the standard cells, limit {limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
