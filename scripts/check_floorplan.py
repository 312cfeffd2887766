#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan targets."""

import os
import re
import sys

MACROS = {
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeregfile_64x64": (8.36, 28.0),
    "fakeram_256x64": (16.72, 42.0),
}
MACRO_COUNT = 36
SPARE = re.compile(r"^spare_(\d+)_(\w+?)_\d+$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+|\{[^{}]*\})\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            supply = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
            if name and place and not supply:
                x, y = float(place.group(1)) / units, float(place.group(2)) / units
                if layer:
                    x0, y0, x1, y1 = (float(v) / units for v in layer.groups()[1:])
                    box = (x + x0, y + y0, x + x1, y + y1)
                else:
                    box = (x, y, x, y)
                pins.append((name.group(1), box, layer.group(1) if layer else None))
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            partial = re.search(r"(PARTIAL\s+[\d.]+|SOFT)", entry)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if partial and rect:
                blockages.append((partial.group(1), [float(v) / units for v in rect.groups()]))
    return die, components, pins, blockages


def cell_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            match = re.match(r"MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                widths[master] = (float(match.group(1)), float(match.group(2)))
    return widths


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def inside(points, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py PLACED.def settings.tcl")
        return 2
    settings = read_settings(sys.argv[2])
    die, components, pins, partial_blockages = read_def(sys.argv[1])
    failures = []

    def check(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    height = float(settings["die_height"])
    width = 1.5 * height
    notch_x, notch_y = width / 2, height / 2
    outline = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    die_corners = sorted((round(x, 3), round(y, 3)) for x, y in die)
    check(die_corners == sorted((round(x, 3), round(y, 3)) for x, y in outline),
          f"die is the L of {width:.2f} x {height:.2f} um without its north-east quarter")

    margin = float(settings["core_margin"])
    if "FLOW_HOME" not in os.environ:
        print("FAIL  FLOW_HOME is not set, so the cell sizes cannot be read")
        return 1
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = cell_widths([os.path.join(platform, name) for name in
                         ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")])
    sizes.update(MACROS)

    # utilization over the L
    core = [(margin, margin), (width - margin, margin), (width - margin, notch_y - margin),
            (notch_x - margin, notch_y - margin), (notch_x - margin, height - margin), (margin, height - margin)]
    used = 0.0
    unknown = set()
    for _, master, _, _, _ in components:
        if master in sizes:
            used += sizes[master][0] * sizes[master][1]
        else:
            unknown.add(master)
    check(not unknown, f"every master has a size ({', '.join(sorted(unknown)) or 'none missing'})")
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    utilization = 100 * used / polygon_area(core)
    check(utilization <= target + tolerance,
          f"utilization {utilization:.1f}% over the L's core, target {target}% + {tolerance}")

    # macros
    macros = [c for c in components if c[1] in MACROS]
    check(len(macros) == MACRO_COUNT, f"{len(macros)} macros placed, {MACRO_COUNT} expected")
    quarters = {
        "south_west": (0, 0, notch_x, notch_y),
        "south_east": (notch_x, 0, width, notch_y),
        "north_west": (0, notch_y, notch_x, height),
    }
    shard_quarters = dict(zip(*[iter(settings["shard_quarters"].split())] * 2))
    boxes = []
    for name, master, x, y, orient in macros:
        w, h = MACROS[master]
        check(orient in ("N", "FN"), f"{name} stands upright ({orient})")
        corners = [(x, y), (x + w, y), (x, y + h), (x + w, y + h)]
        check(all(inside(core, cx + (1e-3 if cx == x else -1e-3), cy + (1e-3 if cy == y else -1e-3))
                  for cx, cy in corners), f"{name} lies inside the L")
        shard = re.match(r"g_shard\[(\d+)\]", name)
        if shard:
            wanted = shard_quarters.get(shard.group(1))
        else:
            wanted = "north_west"
        if wanted:
            qx0, qy0, qx1, qy1 = quarters[wanted]
            check(qx0 - 1e-3 <= x and x + w <= qx1 + 1e-3 and qy0 - 1e-3 <= y and y + h <= qy1 + 1e-3,
                  f"{name} lies in the {wanted.replace('_', '-')} quarter")
        else:
            check(False, f"{name} belongs to no quarter in the settings")
        if not shard:
            check(abs(x - margin) < 1e-3 or orient == "N", f"{name} stands along the west edge, pins facing east")
        pin_side = "left" if orient == "N" else "right"
        boxes.append((name, x, y, x + w, y + h, pin_side))

    # utilization by quarter
    quarter_used = dict.fromkeys(quarters, 0.0)
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        for quarter, (qx0, qy0, qx1, qy1) in quarters.items():
            if qx0 <= x + w / 2 < qx1 and qy0 <= y + h / 2 < qy1:
                quarter_used[quarter] += w * h
    quarter_core = {
        "south_west": (notch_x - margin) * (notch_y - 2 * margin),
        "south_east": (notch_x - margin) * (notch_y - 2 * margin),
        "north_west": (notch_x - 2 * margin) * notch_y,
    }
    shares = {q: 100 * quarter_used[q] / quarter_core[q] for q in quarters}
    spread = max(shares.values()) - min(shares.values())
    check(spread <= float(settings["quarter_spread"]),
          "quarters at " + ", ".join(f"{q.replace('_', '-')} {v:.1f}%" for q, v in shares.items())
          + f", {spread:.1f} points apart")

    # room for the late change: partial blockages beside the heap levels, spares in them
    halo = float(settings["pin_halo"])
    limit = float(settings["eco_density_limit"])
    heaps = [b for b, c in zip(boxes, macros) if ".u_heap." in c[0]]
    strips = []
    for kind, (x0, y0, x1, y1) in partial_blockages:
        beside = [h for h in heaps if min(y1, h[4]) - max(y0, h[2]) > 1.0 and
                  (0 <= h[1] - x1 <= halo + 0.2 or 0 <= x0 - h[3] <= halo + 0.2)]
        if beside:
            strips.append((kind, x0, y0, x1, y1))
    check(len(strips) == len(heaps) // 2,
          f"{len(strips)} soft or partial blockages beside the heap levels of {len(heaps) // 2} shards")
    spares = {}
    spare_flops = []
    for name, master, x, y, orient in components:
        match = SPARE.match(name)
        if not match or master not in sizes:
            continue
        if FLOP.match(master):
            spare_flops.append(name)
        w, h = sizes[master]
        near = any(x0 - halo <= x + w / 2 <= x1 + halo and y0 <= y + h / 2 <= y1 for _, x0, y0, x1, y1 in strips)
        spares.setdefault(match.group(1), [0, 0])
        spares[match.group(1)][0] += 1
        spares[match.group(1)][1] += near
    for kind, x0, y0, x1, y1 in strips:
        used = 0.0
        for name, master, x, y, orient in components:
            if master in MACROS or master not in sizes:
                continue
            w, h = sizes[master]
            overlap_x = max(0.0, min(x + w, x1) - max(x, x0))
            overlap_y = max(0.0, min(y + h, y1) - max(y, y0))
            used += overlap_x * overlap_y
        local = 100 * used / ((x1 - x0) * (y1 - y0))
        check(local < limit, f"density {local:.1f}% beside the heap levels at x {x0:.1f} to {x1:.1f},"
              f" y {y0:.1f} to {y1:.1f}, below {limit}%")
    check(not spare_flops, f"{len(spare_flops)} spare flops or clock gates")
    for shard in sorted(shard_quarters):
        count, near = spares.get(shard, [0, 0])
        check(count >= 24 and near == count,
              f"shard {shard} has {count} spare gates, {near} of them beside its heap levels")

    # keep-outs: the pin-edge halo holds no logic, and nothing lies in the notch
    halo = float(settings["pin_halo"])
    edge = float(settings["edge_halo"])
    crowded = []
    notch = []
    for name, master, x, y, orient in components:
        if master in MACROS or PHYSICAL.match(master) or master not in sizes:
            continue
        w, h = sizes[master]
        cx, cy = x + w / 2, y + h / 2
        if cx > notch_x and cy > notch_y:
            notch.append(name)
        for macro, left, bottom, right, top, side in boxes:
            if not bottom < cy < top:
                continue
            if side == "left" and left - halo < cx < left - edge:
                crowded.append((name, macro))
            if side == "right" and right + edge < cx < right + halo:
                crowded.append((name, macro))
    check(not crowded, f"{len(crowded)} cells inside a macro's pin halo"
          + (f", first {crowded[0][0]} beside {crowded[0][1]}" if crowded else ""))
    check(not notch, f"{len(notch)} cells in the notch")

    # pins by side: each shape touches its edge from inside the die, or on the notch stops the set gap short
    gap = float(settings["notch_pin_gap"]) + 1e-3

    def side(box):
        x0, y0, x1, y1 = box
        if abs(x0) < 1e-3:
            return "west"
        if abs(y0) < 1e-3:
            return "south"
        if -1e-3 < notch_y - y1 < gap and x0 > notch_x - 1e-3:
            return "notch"
        if -1e-3 < notch_x - x1 < gap and y0 > notch_y - 1e-3:
            return "notch"
        if abs(x1 - width) < 1e-3:
            return "east"
        if abs(y1 - height) < 1e-3:
            return "north"
        return "inside"

    wrong = []
    for name, box, layer in pins:
        x0, y0, x1, y1 = box
        if not all(inside(outline, cx + (1e-3 if cx == x0 else -1e-3), cy + (1e-3 if cy == y0 else -1e-3))
                   for cx in (x0, x1) for cy in (y0, y1)):
            wrong.append(f"{name} reaches outside the die")
            continue
        where = side(box)
        if re.match(r"host\d_", name):
            wanted = "notch"
        elif re.match(r"grant_|credit_return", name):
            wanted = "south"
        else:
            wanted = "west"
        if where != wanted:
            wrong.append(f"{name} on {where}")
        if layer and layer not in LAYERS[:7]:
            wrong.append(f"{name} on {layer}")
    check(pins and not wrong, f"{len(pins)} pins on their sides" + (f": {', '.join(wrong[:5])}" if wrong else ""))

    # routing layers
    low, high = settings["signal_layers"].split("-")
    check(LAYERS.index(high) <= LAYERS.index("M7") and LAYERS.index(low) >= 0,
          f"signals on {low} to {high}, within M1 to M7")

    print("floorplan check: " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
