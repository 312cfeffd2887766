#!/usr/bin/env python3
"""Picture of an ECO layout: frozen cells grey, cells added by the ECO red, macros and their halos left white."""

import argparse
import re
import struct
import zlib

import numpy as np


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--new", default=r"^ecx_|\$_DFF_P_$|\$_SDFF_PP0_$", help="names of the ECO's cells")
    parser.add_argument("--frozen-def", help="the frozen layout; cells it lacks count as new")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    # the outline is a polygon (the L), so its bounding box is taken
    line = re.search(r"DIEAREA(.*?);", text).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
    die = [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    frozen_names = None
    if arguments.frozen_def:
        frozen_text = open(arguments.frozen_def).read()
        frozen_section = frozen_text[frozen_text.index("\nCOMPONENTS"):frozen_text.index("END COMPONENTS")]
        frozen_names = set(re.findall(r"^\s*-\s+(\S+)", frozen_section, re.M))
    new_name = re.compile(arguments.new)

    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = np.full((height, arguments.width, 3), 255, dtype=np.uint8)
    counts = {"frozen": 0, "new": 0, "macro": 0}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        name = name.replace("\\", "")
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        if master.startswith("fake"):
            counts["macro"] += 1
            continue
        if match.group(1) not in frozen_names if frozen_names is not None else new_name.search(name):
            kind = "new"
        else:
            kind = "frozen"
        counts[kind] += 1
        colour = (190, 190, 190) if kind == "frozen" else (220, 30, 30)
        pixels[max(row - 1, 0):row + 1, column:column + 2] = colour
    write_png(arguments.image, pixels)
    print(f"{arguments.image}: {counts['new']} new cells, {counts['frozen']} frozen cells, {counts['macro']} macros")


if __name__ == "__main__":
    main()
