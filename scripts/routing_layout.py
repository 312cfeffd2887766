#!/usr/bin/env python3
"""Write one kind of a routed DEF's metal alone into a GDS, with no cell geometry.

  routing_layout.py ROUTED.def OUT.gds signal|supply

signal: the wires, vias and patches of the DEF's nets and the block's pin shapes; supply: those of its
special nets (the power grid). The other section of nets is left out of a copy of the DEF written beside
the GDS, which is read with the platform's reader options and layer map, as scripts/write_gds.py reads the
whole DEF, and the cells are left empty. A via rule of the kit's deck run on
the signal layout judges the router's vias alone: a signal via touches no metal of another net (the sign-off
command's lvs check finds no short), so it breaks a via's width rule here exactly where it does in the whole
GDS.
"""

import os
import sys

import klayout.db as db

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeram_256x64.lef"]
TECH_LEF = "asap7_tech_1x_201209.lef"


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("signal", "supply"):
        print(__doc__)
        return 2
    def_path, gds_path, kind = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_folder = os.path.join(platform, "lef")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_folder, name) for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
    config.read_lef_with_def = False

    # the DEF without the section of the other kind of nets; the section kept has to be there
    dropped, kept = ("SPECIALNETS", "NETS") if kind == "signal" else ("NETS", "SPECIALNETS")
    copy = os.path.splitext(os.path.abspath(gds_path))[0] + ".def"
    sections = set()
    with open(def_path, encoding="utf-8") as source, open(copy, "w", encoding="utf-8") as target:
        skipping = False
        for line in source:
            words = line.split()
            if words and words[0] in (dropped, kept):
                sections.add(words[0])
            if words[:1] == [dropped]:
                skipping = True
            if not skipping:
                target.write(line)
            elif words[:2] == ["END", dropped]:
                skipping = False
    if kept not in sections:
        print(f"error: {def_path} has no {kept} section")
        return 1

    masters = set()
    for path in config.lef_files[1:]:
        with open(path, encoding="utf-8", errors="replace") as handle:
            masters.update(line.split()[1] for line in handle if line.startswith("MACRO "))
    layout = db.Layout()
    layout.read(copy, options)
    top = layout.top_cell()
    # the cells' abstracts and the memories' pins are left out; the vias' cells stay
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name in masters:
            cell.clear()
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"read {def_path}: {kind} metal, {shapes} shapes in the top cell")
    layout.write(gds_path)
    print(f"wrote {gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
