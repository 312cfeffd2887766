#!/usr/bin/env python3
"""Write the cells that the ECO removed, moved or resized into the except list of the ECO's frozen check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changed")
    parser.add_argument("configuration")
    parser.add_argument("--also", nargs="*", default=[], help="name patterns listed as well")
    arguments = parser.parse_args()
    names = sorted({line.split(maxsplit=1)[1].strip() for line in open(arguments.changed) if line.strip()})
    names = arguments.also + [name for name in names if name not in arguments.also]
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
