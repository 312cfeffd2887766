#!/usr/bin/env python3
"""Write simulation wrappers that map the LVT and SLVT cells named in a design onto the kit's models."""

import argparse
import re
import sys

CELL_USE = re.compile(r"^\s*(\w+?)_ASAP7_75t_(L|SL)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        for match in MODULE.finditer(open(path).read()):
            name, ports, body = match.groups()
            ports = [p.strip() for p in (ports or "").split(",") if p.strip()]
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            models[name] = [(port, directions.get(port)) for port in ports]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--design", nargs="+", required=True)
    args = parser.parse_args()

    used = set()
    for path in args.design:
        used.update(CELL_USE.findall(open(path).read()))
    if not used:
        print("sim_cells: no kit cells found in the design", file=sys.stderr)
        return 1

    models = read_models(args.models)
    missing = sorted(f"{base}_ASAP7_75t_{vt}" for base, vt in used if base not in models)
    if missing:
        print("sim_cells: no model for " + ", ".join(missing), file=sys.stderr)
        return 1

    lines = ["`timescale 1ns/1ps", ""]
    for base, vt in sorted(used):
        ports = models[base]
        if any(kind is None for _, kind in ports):
            print(f"sim_cells: {base} has a port without a direction", file=sys.stderr)
            return 1
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {base}_ASAP7_75t_{vt}" + (f" ({names});" if ports else ";"))
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base}_ASAP7_75t_R u_model ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"sim_cells: {len(used)} cells mapped onto the kit's models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
