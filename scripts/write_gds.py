#!/usr/bin/env python3
"""Merge the kit's cell layouts with a routed DEF into one GDS."""

import os
import re
import sys

import klayout.db as db

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeram_256x64.lef"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
TECH_LEF = "asap7_tech_1x_201209.lef"

# the memories have no layout in the kit, so they stay empty cells, which sign-off reads as black boxes
EMPTY_ALLOWED = re.compile(r"^(fakeram|fakeregfile)")


def macro_names(path):
    return re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: write_gds.py ROUTED.def OUT.gds")
        return 2
    def_path, gds_path = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_folder = os.path.join(platform, "lef")

    # the platform's reader options and layer map, with every LEF named by its full path, since the
    # technology's own LEF path counts from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(lef_folder, name) for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"read {def_path}: top {top.name}, {layout.cells()} cells")

    # the cells' LEF views give way to the kit's layouts
    masters = set()
    for path in lefs[1:]:
        masters.update(macro_names(path))
    used = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in masters:
            used[cell.name] = cell
            cell.clear()
    for name in CELL_GDS:
        layout.read(os.path.join(platform, "gds", name))

    # cells of the kit's files that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(name for name, cell in used.items() if cell.is_empty())
    missing = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    if missing:
        print(f"error: no layout for {', '.join(missing)}")
        return 1
    print(f"{len(used)} masters, {len(empty)} left empty: {', '.join(empty)}")

    layout.write(gds_path)
    print(f"wrote {gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
