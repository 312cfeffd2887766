#!/usr/bin/env python3
"""Bring the body of the ECO's sign-off configuration up to date with the frozen one.

Everything of the frozen configuration from its first [[mode]] on (modes, macros, power sources, crossings,
allowances, inserted ports) replaces the same part of the ECO's, which ends where the ECO's own goals begin.
The ECO's head (design, files, [frozen]) and its own goals and views stay as they are."""

import sys

BODY_START = "[[mode]]"
OWN_PART = "# the ECO's own bounds"


def main():
    if len(sys.argv) != 3:
        print("usage: eco_config.py FROZEN.toml ECO.toml")
        return 2
    frozen_path, eco_path = sys.argv[1:]
    frozen = open(frozen_path).read()
    eco = open(eco_path).read()
    if BODY_START not in frozen or BODY_START not in eco or OWN_PART not in eco:
        print(f"{eco_path}: no {BODY_START} section or no line '{OWN_PART}' to keep apart")
        return 1
    body = frozen[frozen.index(BODY_START):].rstrip("\n") + "\n\n"
    head = eco[:eco.index(BODY_START)]
    own = eco[eco.index(OWN_PART):]
    updated = head + body + own
    if updated == eco:
        print(f"{eco_path}: already follows {frozen_path}")
    else:
        open(eco_path, "w").write(updated)
        print(f"{eco_path}: body taken from {frozen_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
