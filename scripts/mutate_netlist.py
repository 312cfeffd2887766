#!/usr/bin/env python3
"""Copy a gate-level netlist with the gate that drives one output port turned into its complement."""

import re
import sys

COMPLEMENTS = [("NAND", "AND"), ("XNOR", "XOR"), ("NOR", "OR"), ("INV", "BUF")]
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\S+)(\s*\()(.*?)\);", re.M | re.S)
OUTPUT_PINS = ("Y", "QN", "Q")


def complement(master):
    for first, second in COMPLEMENTS:
        for old, new in ((first, second), (second, first)):
            if master.startswith(old):
                return new + master[len(old):]
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mutate_netlist.py NETLIST PORT OUTPUT")
    netlist, port, output = sys.argv[1:]
    text = open(netlist).read()

    # driver of the port net
    wanted = re.escape(port)
    driver = None
    for match in INSTANCE.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(6)))
        if any(re.fullmatch(wanted, pins.get(pin, "")) for pin in OUTPUT_PINS):
            driver = match
            break
    if driver is None:
        sys.exit(f"mutate_netlist: nothing in {netlist} drives {port}")

    master = driver.group(2)
    twin = complement(master)
    if twin is None:
        sys.exit(f"mutate_netlist: {driver.group(4)} ({master}) drives {port} and has no complement")

    start, end = driver.span(2)
    with open(output, "w") as handle:
        handle.write(text[:start] + twin + text[end:])
    print(f"mutant: {driver.group(4)} drives {port}, {master} becomes {twin}")


if __name__ == "__main__":
    main()
