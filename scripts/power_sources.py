#!/usr/bin/env python3
"""Print the [power] sources of the sign-off configuration from the bump model and a routed DEF.

Each rail's bumps stand on a 50 um grid, VSS offset from VDD by 25 um in x, and the array is centred on
the die. Each bump's 16 um pad feeds the M9 straps of its own net beneath it, so source points are placed
on every such strap at the bump's height and 6 um above and below it.
"""

import re
import sys

PITCH = 50.0
PAD = 16.0
OFFSET = {"VDD": 0.0, "VSS": 25.0}
ALONG_PAD = (-6.0, 0.0, 6.0)


def straps(text, net, scale):
    block = text[text.index("- " + net, text.index("\nSPECIALNETS")):]
    block = block[:block.index(";")]
    found = []
    for width, x1, y1, x2, y2 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append((int(x1) / scale, min(int(y1), int(y2)) / scale, max(int(y1), int(y2)) / scale))
    if not found:
        sys.exit(f"no M9 straps of {net} in the DEF")
    return found


def main():
    text = open(sys.argv[1]).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    width = max(die[0::2])
    height = max(die[1::2])
    print("# written by scripts/power_sources.py from the routed DEF; do not edit by hand")
    columns = int(width // (PITCH / 2))
    rows = int(height // PITCH)
    first_x = (width - (columns - 1) * PITCH / 2) / 2
    first_y = (height - (rows - 1) * PITCH) / 2
    for net in ("VDD", "VSS"):
        points = []
        lines = straps(text, net, scale)
        for row in range(rows):
            y = first_y + row * PITCH
            x = first_x + OFFSET[net]
            while x < width:
                for strap_x, low, high in lines:
                    for step in ALONG_PAD:
                        if abs(strap_x - x) <= PAD / 2 and low <= y + step <= high:
                            points.append(f'["M9", {strap_x:.3f}, {y + step:.3f}]')
                x += PITCH
        if not points:
            sys.exit(f"no bump of {net} lands on its straps")
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
