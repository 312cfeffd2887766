#!/usr/bin/env python3
"""Write the cells that the ECO removed, moved or resized into the except list of the ECO's frozen check."""

import re
import sys


def main():
    changed, configuration = sys.argv[1:3]
    names = sorted({line.split(maxsplit=1)[1].strip() for line in open(changed) if line.strip()})
    text = open(configuration).read()
    listed = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
    text, count = re.subn(r"^except = \[.*?\]$", lambda match: listed, text, count=1, flags=re.M | re.S)
    if count != 1:
        print(f"{configuration}: no except list under [frozen]")
        return 1
    open(configuration, "w").write(text)
    print(f"{configuration}: {len(names)} cells under [frozen] except")
    return 0


if __name__ == "__main__":
    sys.exit(main())
