#!/usr/bin/env python3
"""Fail a routed DEF whose signal nets have a wire or a patch on M1.

Signals run on M2 to M7 (specification, section Power grid): on M1 the router may set only the bottoms of V1
vias inside the cells' pins, so that every other M1 shape over a cell is the cell's own. The check reads the
NETS section and counts, on M1, wire segments, patches (RECT) and vias; any wire segment or patch fails, and so
does a DEF without a NETS section or without a single via onto M1.
"""

import re
import sys

WIRE = re.compile(r"(?:ROUTED|NEW)\s+M1\s+\(\s*-?\d+\s+-?\d+(?:\s+-?\d+)?\s*\)\s*\(")
PATCH = re.compile(r"(?:ROUTED|NEW)\s+M1\s+\(\s*-?\d+\s+-?\d+\s*\)\s*RECT")
VIA = re.compile(r"(?:ROUTED|NEW)\s+M1\s+\(\s*-?\d+\s+-?\d+\s*\)\s*[A-Za-z_]\w*\s*;?\s*$")


def main():
    if len(sys.argv) != 2:
        print("usage: check_m1_wires.py ROUTED.def")
        return 2
    text = open(sys.argv[1]).read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        print(f"M1 check: FAIL (no NETS section in {sys.argv[1]})")
        return 1
    wires = patches = vias = 0
    first = []
    net = None
    for line in match.group(1).splitlines():
        line = line.strip()
        if line.startswith("- "):
            net = line.split()[1]
        if WIRE.search(line):
            wires += 1
            first.append(net)
        elif PATCH.search(line):
            patches += 1
            first.append(net)
        elif VIA.search(line):
            vias += 1
    print(f"signal nets on M1: {wires} wire segments, {patches} patches, {vias} vias")
    if wires or patches:
        names = ", ".join(dict.fromkeys(first[:5]))
        print(f"M1 check: FAIL (signal metal on M1, first in {names})")
        return 1
    if not vias:
        print("M1 check: FAIL (no via onto M1: the NETS section was not read as routed)")
        return 1
    print("M1 check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
