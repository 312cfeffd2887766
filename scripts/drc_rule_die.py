#!/usr/bin/env python3
"""Run rules of the kit's KLayout deck over the whole die, flat and in tiles, and fail on any marker.

  drc_rule_die.py GDS REPORT.lyrdb RULE [RULE ...] [--threads N] [--tile UM] [--as-manual RULE ...]

The sign-off command runs the kit's deck on a draw of windows of a large die. This script writes a run-time
copy of the deck from $FLOW_HOME (the platform's asap7.lydrc) beside the report, with the deck's layer set-up
and only the statements that output the rules named, set to run flat in tiles of TILE um on N threads, and
runs it on the whole GDS. It prints the markers by rule and fails on any, on a rule that the deck does not
output, on a KLayout run that fails, and on a report that cannot be read.

--as-manual RULE runs a rule whose line in the kit's deck does not say what the kit's design rule manual
says, with the line mended as the table MANUAL gives; a line that no longer holds the text to mend fails.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = os.path.join("platforms", "asap7", "drc", "asap7.lydrc")

# rule: (text in the deck's line, mended text, why)
MANUAL = {
    "V5.M6.AUX.2": (
        ".edges.with_angle(90)).output(", ".edges.with_angle(0)).output(",
        "the design rule manual (sections 3.15 and 3.16) gives V5 the rules of V4 with M6 in place of M5, and "
        "M6 runs horizontally, so the M6 edges that meet a V5 as wide as the M6 are horizontal; the deck's "
        "line keeps the filter of vertical edges of V4.M5.AUX.2, for the vertical M5, and marks every V5 in "
        "a plain M6 wire"),
}


def run_time_deck(text, rules, tile, threads, as_manual=()):
    """The deck's text up to its rule section, the lines that output the rules, and its closing lines."""
    lines = text.splitlines()
    start = next(at for at, line in enumerate(lines) if line.strip() == 'info("DRC section")')
    end = next(at for at, line in enumerate(lines) if line.startswith("#   ONGRID"))
    kept = []
    for line in lines[:start + 1]:
        word = line.strip()
        if word == "deep":
            continue
        if word.startswith("tiles("):
            line = f"tiles({tile}.um)"
        elif word.startswith("threads("):
            line = f"threads({threads})"
        kept.append(line)
    found = {}
    for line in lines[start + 1:end]:
        for rule in rules:
            if f'.output("{rule}"' in line:
                if rule in as_manual:
                    old, new, _ = MANUAL[rule]
                    if old not in line:
                        raise ValueError(f"the deck's line of {rule} holds no '{old}' to mend")
                    line = line.replace(old, new)
                kept.append(line)
                found[rule] = found.get(rule, 0) + 1
    kept += lines[end:]
    return "\n".join(kept) + "\n", [rule for rule in rules if rule not in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("rules", nargs="+")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=int, default=25)
    parser.add_argument("--as-manual", nargs="+", default=[], choices=sorted(MANUAL), metavar="RULE")
    args = parser.parse_args()
    if set(args.as_manual) - set(args.rules):
        print(f"FAIL: --as-manual names a rule that is not run: {', '.join(sorted(set(args.as_manual) - set(args.rules)))}")
        return 1
    deck_path = os.path.join(os.environ.get("FLOW_HOME", ""), DECK)
    try:
        text = open(deck_path, encoding="utf-8").read()
    except OSError as error:
        print(f"FAIL: the kit's deck cannot be read: {error}")
        return 1
    try:
        deck, missing = run_time_deck(text, args.rules, args.tile, args.threads, args.as_manual)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    for rule in args.as_manual:
        print(f"{rule} as the design rule manual says it: {MANUAL[rule][2]}")
    if missing:
        print(f"FAIL: the kit's deck outputs no rule {', '.join(missing)}")
        return 1
    report = os.path.abspath(args.report)
    folder = os.path.dirname(report)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, "rules.lydrc")
    with open(copy, "w", encoding="utf-8") as handle:
        handle.write(deck)
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(folder, "rules.log")
    with open(log, "w") as handle:
        status = subprocess.run(["klayout", "-b", "-r", copy, "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                 "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"FAIL: KLayout ended with {status}; see {log}")
        return 1
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: {report} cannot be read: {error}")
        return 1
    if not root.findtext("top-cell") or root.find("items") is None:
        print(f"FAIL: {report} has no top cell or no item list")
        return 1
    found = collections.Counter(item.findtext("category", "").strip("'\"") for item in root.iterfind("items/item"))
    for rule in args.rules:
        places = [item.find("values/value").text for item in root.iterfind("items/item")
                  if item.findtext("category", "").strip("'\"") == rule][:3]
        print(f"{rule}: {found[rule]} markers over the whole die" + (f", first {'; '.join(places)}" if places else ""))
    if sum(found.values()):
        print("whole-die rules: FAIL")
        return 1
    print("whole-die rules: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
