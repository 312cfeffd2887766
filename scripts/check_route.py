#!/usr/bin/env python3
"""Fail a routed design on an unrouted net, a router violation or negative slack."""

import re
import sys


def listed_misses(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 3:
        print("usage: check_route.py route_summary.txt signoff/pending")
        return 2
    listed = listed_misses(sys.argv[2])
    figures = {}
    for line in open(sys.argv[1]):
        match = re.match(r"(unrouted nets|router violations|setup slack|hold slack)\s+(-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    failures = []
    for name, bad in (("unrouted nets", lambda v: v > 0), ("router violations", lambda v: v > 0),
                      ("setup slack", lambda v: v < 0), ("hold slack", lambda v: v < 0)):
        if name not in figures:
            print(f"FAIL  {name}: not in the summary")
            failures.append(name)
            continue
        value = figures[name]
        text = f"{name} {value:g}" + (" ps" if "slack" in name else "")
        key = "route_" + name.replace(" ", "_")
        if bad(value) and key in listed:
            print(f"open  {text} (listed in the pending file as {key})")
            continue
        print(("FAIL  " if bad(value) else "pass  ") + text)
        if bad(value):
            failures.append(name)
    print("route check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
