#!/usr/bin/env python3
"""Copy the patched source and apply one line of the ECO's mutant list to it. A line holds the name, the
file, the text to replace and its replacement, separated by tabs."""

import shutil
import sys


def main():
    listing, name, source, destination = sys.argv[1:5]
    lines = [line.rstrip("\n").split("\t") for line in open(listing) if line.strip()]
    chosen = [fields for fields in lines if fields[0] == name]
    if len(chosen) != 1 or len(chosen[0]) != 4:
        raise SystemExit(f"{listing}: no single line of four fields for mutant {name}")
    _, path, old, new = chosen[0]
    shutil.rmtree(destination, ignore_errors=True)
    shutil.copytree(source, destination)
    text = open(f"{destination}/{path}").read()
    if text.count(old) != 1:
        raise SystemExit(f"mutant {name}: {old!r} occurs {text.count(old)} times in {path}, not once")
    open(f"{destination}/{path}", "w").write(text.replace(old, new))
    print(f"mutant {name}: {path}: {old} -> {new}")


if __name__ == "__main__":
    main()
