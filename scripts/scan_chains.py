#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_out back to its scan_in."""

import argparse
import re
import sys

from sim_cells import read_models

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(?:L|SL|R)$")
PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def read_netlist(text):
    instances = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (master, pins)
        spans[name.strip()] = match.span(3)
    return instances, spans


def classify(master):
    match = KIT_CELL.match(master)
    base = match.group(1) if match else master
    if base.startswith("SDFH"):
        return base, "flop"
    if base.startswith(("DLL", "DHL")):
        return base, "latch"
    if base.startswith(("BUF", "HB")):
        return base, "buffer"
    if base.startswith(("INV", "CKINV")):
        return base, "inverter"
    return base, "other"


def trace(instances, outputs, chains):
    drivers = {}
    for name, (master, pins) in instances.items():
        match = KIT_CELL.match(master)
        for pin in outputs.get(match.group(1) if match else master, ()):
            if pins.get(pin):
                drivers[pins[pin]] = name

    results = []
    seen = set()
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        flops = inversions = latches = 0
        members = []
        fault = None
        visited = set()
        previous = f"scan_out[{chain}]"
        while True:
            port = PORT.match(net)
            if port and port.group(1) == "scan_in":
                if int(port.group(2)) != chain:
                    fault = f"reaches scan_in[{port.group(2)}]"
                break
            name = drivers.get(net)
            if name is None:
                fault = f"{previous} has its input open" if not net else f"net {net} has no driver"
                break
            if name in visited:
                fault = f"loops at {name}"
                break
            visited.add(name)
            master, pins = instances[name]
            kind = classify(master)[1]
            previous = name
            if kind == "flop":
                flops += 1
                inversions += 1
                members.append(name)
                net = pins.get("SI", "")
            elif kind == "latch":
                latches += 1
                net = pins.get("D", "")
            elif kind == "buffer":
                net = pins.get("A", "")
            elif kind == "inverter":
                inversions += 1
                net = pins.get("A", "")
            else:
                fault = f"leaves the chain at {name} ({master})"
                break
        seen.update(members)
        results.append((chain, flops, inversions, latches, members, fault))
    return results, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table")
    parser.add_argument("--cut", nargs=2, metavar=("CHAIN", "COPY"))
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances, spans = read_netlist(text)
    outputs = {base: {port for port, kind in ports if kind == "output"}
               for base, ports in read_models(args.models).items()}
    outputs.update({"fakeregfile_128x64": {"rdata_out"}, "fakeregfile_64x64": {"rdata_out"},
                    "fakeregfile_32x46": {"rdata_out"}, "fakeram_256x64": {"rd_out"}})
    results, seen = trace(instances, outputs, args.chains)

    # cut: the middle flop's shift input is left open
    if args.cut:
        chain = int(args.cut[0])
        members = results[chain][4]
        if not members:
            print(f"scan chains: chain {chain} has no flop to cut")
            return 2
        victim = members[len(members) // 2]
        start, end = spans[victim]
        body = re.sub(r"\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SI()", text[start:end])
        with open(args.cut[1], "w") as out:
            out.write(text[:start] + body + text[end:])
        print(f"scan chains: shift input of {victim} cut in chain {chain}")
        return 0

    failures = []
    for chain, flops, inversions, latches, members, fault in results:
        parity = "inverts" if inversions % 2 else "keeps polarity"
        print(f"chain {chain:2d}: {flops} scan flops, {inversions} inversions ({parity}), {latches} lockup latches"
              + (f", BROKEN: {fault}" if fault else ""))
        if fault:
            failures.append(f"chain {chain} {fault}")

    scan_flops = {name for name, (master, _) in instances.items() if classify(master)[1] == "flop"}
    lengths = [r[1] for r in results]
    print(f"scan chains: {len(seen)} of {len(scan_flops)} scan flops on a chain, lengths {min(lengths)} to {max(lengths)}")
    if seen != scan_flops:
        failures.append(f"{len(scan_flops - seen)} scan flops on no chain")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths differ by {max(lengths) - min(lengths)}")

    # one word a chain: flop count from bit 2, bit 1 untraced, bit 0 inverting
    if args.table:
        with open(args.table, "w") as out:
            for chain, flops, inversions, latches, members, fault in results:
                out.write(f"{(flops << 2) | (2 if fault else 0) | (inversions & 1):08x}\n")

    for failure in failures:
        print("FAIL  " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
