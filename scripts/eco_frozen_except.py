#!/usr/bin/env python3
"""Write the cells that the ECO removed or moved into the except list of the ECO's frozen check.

A resized cell keeps its place and the fill is not compared, so neither is listed: the check fails on an
except name that matches no change."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changed")
    parser.add_argument("configuration")
    arguments = parser.parse_args()
    names = sorted({line.split(maxsplit=1)[1].strip() for line in open(arguments.changed)
                    if line.split(maxsplit=1)[:1] in (["removed"], ["moved"])})
    text = open(arguments.configuration).read()
    listed = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
    text, count = re.subn(r"^except = \[.*?\]$", lambda match: listed, text, count=1, flags=re.M | re.S)
    if count != 1:
        print(f"{arguments.configuration}: no except list under [frozen]")
        return 1
    open(arguments.configuration, "w").write(text)
    print(f"{arguments.configuration}: {len(names)} names under [frozen] except")
    return 0


if __name__ == "__main__":
    sys.exit(main())
