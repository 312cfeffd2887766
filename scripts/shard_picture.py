#!/usr/bin/env python3
"""Draw a placed DEF with each shard's registers in a colour of its own."""

import re
import struct
import sys
import zlib

SCALE = 4  # pixels per micron
OWNERS = [
    (re.compile(r"g_shard\[0\]\."), (230, 80, 80)),
    (re.compile(r"g_shard\[1\]\."), (80, 200, 80)),
    (re.compile(r"g_shard\[2\]\."), (90, 120, 240)),
    (re.compile(r"g_shard\[3\]\."), (230, 200, 60)),
    (re.compile(r"u_maxmin\."), (200, 90, 220)),
    (re.compile(r"u_(intake|select|grant)\."), (80, 220, 220)),
    (re.compile(r"spare_"), (255, 255, 255)),
]
MACRO = (70, 70, 70)
GATE = (120, 120, 120)
OTHER = (170, 170, 170)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        print("usage: shard_picture.py PLACED.def CELLS.lef[,MACROS.lef...] OUT.png")
        return 2
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    sizes = {}
    for path in sys.argv[2].split(","):
        master = None
        for line in open(path):
            match = re.match(r"MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    width = int(max(x for x, _ in die) * SCALE) + 1
    height = int(max(y for _, y in die) * SCALE) + 1
    pixels = bytearray(width * height * 3)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    layers = [[], [], []]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match or match.group(2) not in sizes or match.group(2).startswith("TAPCELL"):
            continue
        name = match.group(1).replace("\\", "")
        w, h = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        if match.group(2).startswith("fake"):
            layers[0].append((x, y, w, h, MACRO))
            continue
        colour = next((c for pattern, c in OWNERS if pattern.match(name)), None)
        if colour is None:
            layers[1].append((x, y, w, h, GATE if name.startswith("_") else OTHER))
        else:
            layers[2].append((x, y, w, h, colour))
    for layer in layers:
        for x, y, w, h, colour in layer:
            x0, x1 = int(x * SCALE), max(int(x * SCALE) + 1, int((x + w) * SCALE))
            y0, y1 = int(y * SCALE), max(int(y * SCALE) + 1, int((y + h) * SCALE))
            for row in range(max(0, y0), min(height, y1)):
                base = ((height - 1 - row) * width) * 3
                pixels[base + 3 * max(0, x0):base + 3 * min(width, x1)] = bytes(colour) * (min(width, x1) - max(0, x0))
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        for step in range(int(max(abs(bx - ax), abs(by - ay)) * SCALE) + 1):
            t = step / max(1, max(abs(bx - ax), abs(by - ay)) * SCALE)
            px = min(width - 1, int((ax + (bx - ax) * t) * SCALE))
            py = min(height - 1, int((ay + (by - ay) * t) * SCALE))
            pixels[((height - 1 - py) * width + px) * 3:((height - 1 - py) * width + px) * 3 + 3] = b"\xff\xff\xff"
    write_png(sys.argv[3], width, height, pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
