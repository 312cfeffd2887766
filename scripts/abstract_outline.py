#!/usr/bin/env python3
"""Cut the obstructions of a LEF abstract to the die outline of its DEF.

The abstract writer blocks the bounding box of each layer in use, which for the L would close the notch to
the block beside it. Each layer's obstruction becomes the rectangles of the outline instead."""

import re
import sys


def outline(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def rectangles(points):
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0] and a[1] != b[1]]
    levels = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in verticals if y0 < middle < y1)
        spans = tuple(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][2] == low and slabs[-1][3] == spans:
            slabs[-1][2] = high
        else:
            slabs.append([low, low, high, spans])
    return [(x0, low, x1, high) for _, low, high, spans in slabs for x0, x1 in spans]


def main():
    if len(sys.argv) != 3:
        print("usage: abstract_outline.py ABSTRACT.lef ROUTED.def")
        return 2
    lef_path, def_path = sys.argv[1:]
    boxes = rectangles(outline(def_path))
    text = open(lef_path).read()
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if match is None:
        print(f"{lef_path}: no obstructions to cut")
        return 1
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
    indent = match.group(1)
    lines = [f"{indent}OBS"]
    for layer in layers:
        lines.append(f"{indent}  LAYER {layer} ;")
        lines.extend(f"{indent}    RECT {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in boxes)
    lines.append(f"{indent}END")
    open(lef_path, "w").write(text[:match.start()] + "\n".join(lines) + text[match.end():])
    print(f"{lef_path}: {len(layers)} layers cut to {len(boxes)} rectangles of the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
