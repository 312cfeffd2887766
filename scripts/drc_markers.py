#!/usr/bin/env python3
"""Count the markers of a KLayout DRC report by rule, and hold them to what is expected.

  drc_markers.py REPORT.lyrdb --expect [RULE ...]

Each RULE named must have exactly one marker and no other rule any. The counts are printed by rule. A report
that cannot be read, or whose top cell or item list is missing, fails.
"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--expect", nargs="*", required=True, metavar="RULE")
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: {args.report} cannot be read: {error}")
        return 1
    if not root.findtext("top-cell") or root.find("items") is None:
        print(f"FAIL: {args.report} has no top cell or no item list")
        return 1
    found = collections.Counter(item.findtext("category", "").strip("'\"") for item in root.iterfind("items/item"))
    for rule in sorted(found):
        print(f"{rule}: {found[rule]}")
    wanted = collections.Counter(args.expect)
    wrong = sorted(rule for rule in set(found) | set(wanted) if found[rule] != wanted[rule])
    if wrong:
        print("FAIL: " + ", ".join(f"{rule} {found[rule]} (expected {wanted[rule]})" for rule in wrong))
        return 1
    print(f"PASS: {sum(found.values())} markers, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
