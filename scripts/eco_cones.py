#!/usr/bin/env python3
"""Functional patch of a laid-out netlist towards a resynthesised one, by structure.

Registers, ports and macros carry the same names in both netlists, gates and nets do not. Every net of both
is given an identity from its driver: a source is named by port or by register or macro pin, and a gate's
output by its truth table over the identities of its inputs, so that buffers, drive strengths, threshold
voltages and swapped inputs leave the identity alone. Two nets of one identity compute the same function of
the sources. An endpoint (register or macro input, output port) whose two identities differ takes the new
netlist's cone, and inside that cone an old net is reused only where its identity is the same. Old gates
left without loads are removed. The patch is written as lines that the layout stage reads."""

import argparse
import collections
import re
import sys

import numpy as np

from netlist_logic import Library, Netlist, Simulation, constant

ZERO_ID = ("const", 0)
ONE_ID = ("const", 1)


def basis(count):
    rows = 1 << count
    words = max(1, (rows + 63) // 64)
    index = np.arange(words * 64, dtype=np.uint64)
    columns = []
    for variable in range(count):
        bits = (index >> np.uint64(variable)) & np.uint64(1)
        packed = np.zeros(words, dtype=np.uint64)
        for word in range(words):
            chunk = bits[word * 64:(word + 1) * 64]
            packed[word] = np.uint64(int("".join(str(int(b)) for b in chunk[::-1]), 2))
        columns.append(packed)
    mask = np.full(words, ~np.uint64(0), dtype=np.uint64)
    if rows < 64:
        mask[0] = np.uint64((1 << rows) - 1)
    return [column & mask for column in columns], mask


class Identities:
    """Identities of nets, shared between netlists through one table."""

    def __init__(self):
        self.table = {}
        self.negation = {}
        self.bases = {}

    def intern(self, key):
        found = self.table.get(key)
        if found is None:
            found = len(self.table)
            self.table[key] = found
        return found

    def gate(self, code, inputs):
        unique = sorted({i for i in inputs if i is not None})
        if len(unique) not in self.bases:
            self.bases[len(unique)] = basis(len(unique))
        columns, mask = self.bases[len(unique)]
        words = len(mask)
        zero = np.zeros(words, dtype=np.uint64)
        one = ~zero
        values = tuple(columns[unique.index(i)] if i is not None else zero for i in inputs)
        table = code(values, zero, one) & mask
        if not unique or not table.any() or (table == mask).all():
            return self.intern(ONE_ID if table.any() else ZERO_ID)
        if len(unique) == 1:
            if (table == columns[0]).all():
                return unique[0]
            if (table == (~columns[0] & mask)).all():
                if unique[0] in self.negation:
                    return self.negation[unique[0]]
                result = self.intern(("fn", 1, table.tobytes(), tuple(unique)))
                self.negation[result] = unique[0]
                return result
        return self.intern(("fn", len(unique), table.tobytes(), tuple(unique)))


class Structure:
    """Identity of every net of one netlist, worked out from its sources without recursion."""

    def __init__(self, netlist, identities, tag):
        self.netlist = netlist
        self.identities = identities
        self.tag = tag
        self.known = {}

    def source_key(self, instance, pin):
        return ("source", instance, pin)

    def identity(self, net):
        if net in self.known:
            return self.known[net]
        netlist = self.netlist
        library = netlist.library
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.known:
                stack.pop()
                continue
            bit = constant(current)
            if bit is not None:
                self.known[current] = self.identities.intern(ONE_ID if bit else ZERO_ID)
                stack.pop()
                continue
            alias = netlist.aliases.get(current)
            if alias is not None and alias != current:
                if alias not in self.known:
                    stack.append(alias)
                    continue
                self.known[current] = self.known[alias]
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                key = ("port", current) if current in netlist.inputs else ("open", self.tag, current)
                self.known[current] = self.identities.intern(key)
                stack.pop()
                continue
            instance, pin = driver
            master = netlist.masters[instance]
            if not library.is_logic(master):
                self.known[current] = self.identities.intern(self.source_key(instance, pin))
                stack.pop()
                continue
            cell = library.cells[master]
            connections = netlist.instances[instance]
            waiting = [connections[p] for p in cell["inputs"] if p in connections and connections[p] not in self.known]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = [self.known[connections[p]] if p in connections else None for p in cell["inputs"]]
            self.known[current] = self.identities.gate(cell["code"][pin], inputs)
            stack.pop()
        return self.known[net]


def endpoints(netlist):
    library = netlist.library
    found = {}
    for name, connections in netlist.instances.items():
        cell = library.cells.get(netlist.masters[name])
        if cell is None or not cell["sequential"]:
            continue
        for pin, net in connections.items():
            if netlist.is_output(name, pin) or pin in cell["clocks"]:
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def common_prefix(a, b):
    size = 0
    while size < min(len(a), len(b)) and a[size] == b[size]:
        size += 1
    return size


class Patch:
    def __init__(self, old, new, library, keep):
        self.old = old
        self.new = new
        self.library = library
        self.keep = keep
        self.identities = Identities()
        self.old_structure = Structure(old, self.identities, "old")
        self.new_structure = Structure(new, self.identities, "new")
        self.realized = {}
        self.added = {}
        self.new_nets = []
        self.rewired = {}
        self.count = 0

    # old nets by identity; nets of spares and of the scan path are never reused
    def index_old(self):
        for net in list(self.old.driver):
            instance = self.old.driver[net][0]
            if self.keep.search(instance) or self.keep.search(net):
                continue
            self.realized.setdefault(self.old_structure.identity(net), net)
        for port in self.old.inputs:
            self.realized.setdefault(self.old_structure.identity(port), port)

    def fresh(self, stem):
        self.count += 1
        return f"eco_{stem}_{self.count}"

    def add_instance(self, name, master, connections):
        self.added[name] = (master, connections)
        self.old.instances[name] = dict(connections)
        self.old.masters[name] = master

    # an old net of the same identity as new net x, or a copy of the new driver with its inputs built first
    def build(self, net):
        library = self.library
        stack = [net]
        while stack:
            current = stack[-1]
            identity = self.new_structure.identity(current)
            if identity in self.realized or constant(current) is not None:
                stack.pop()
                continue
            alias = self.new.aliases.get(current)
            if alias is not None and alias != current:
                if self.new_structure.identity(alias) not in self.realized:
                    stack.append(alias)
                    continue
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None:
                raise RuntimeError(f"new net {current} has no driver and no old net of its identity")
            instance, pin = driver
            master = self.new.masters[instance]
            cell = library.cells[master]
            sequential = not library.is_logic(master)
            if sequential and instance in self.old.instances and instance not in self.added:
                raise RuntimeError(f"old {instance} has no output {pin} of the new netlist")
            inputs = [n for p, n in self.new.instances[instance].items()
                      if not self.new.is_output(instance, p) and p not in cell["clocks"]]
            waiting = [n for n in inputs if constant(n) is None and
                       self.new_structure.identity(n) not in self.realized]
            if sequential:
                # a register or macro that only the new netlist has: its outputs exist before its inputs,
                # which may loop back through it
                name = instance
                connections = {}
                for other, other_net in self.new.instances[instance].items():
                    if self.new.is_output(instance, other):
                        output = self.fresh("net")
                        self.new_nets.append(output)
                        connections[other] = output
                        self.realized[self.new_structure.identity(other_net)] = output
                    elif other in cell["clocks"]:
                        connections[other] = self.clock_net(instance, other)
                self.add_instance(name, master, connections)
                self.pending_inputs.append(instance)
                stack.pop()
                continue
            if waiting:
                stack.extend(waiting)
                continue
            connections = {}
            for other, other_net in self.new.instances[instance].items():
                if self.new.is_output(instance, other):
                    output = self.fresh("net")
                    self.new_nets.append(output)
                    connections[other] = output
                else:
                    connections[other] = self.net_for(other_net)
            self.add_instance(self.fresh("cell"), master, connections)
            for other, other_net in self.new.instances[instance].items():
                if self.new.is_output(instance, other):
                    self.realized.setdefault(self.new_structure.identity(other_net), connections[other])
            stack.pop()
        return self.net_for(net)

    def net_for(self, net):
        bit = constant(net)
        if bit is not None:
            return net
        return self.realized[self.new_structure.identity(net)]

    # inputs of the new registers and macros, once their outputs exist
    def finish_sequential(self):
        while self.pending_inputs:
            instance = self.pending_inputs.pop()
            cell = self.library.cells[self.new.masters[instance]]
            for pin, net in self.new.instances[instance].items():
                if self.new.is_output(instance, pin) or pin in cell["clocks"]:
                    continue
                source = self.build(net)
                self.added[instance][1][pin] = source
                self.old.instances[instance][pin] = source

    # a new register's clock: the old clock net of a register on the same new clock net, with the longest
    # common name
    def clock_net(self, instance, pin):
        net = self.new.instances[instance][pin]
        best = None
        for other, other_pin in self.new.loads.get(net, []):
            if other in self.old.instances and other not in self.added and other_pin in self.old.instances[other]:
                common = common_prefix(other, instance)
                if best is None or common > best[0]:
                    best = (common, self.old.instances[other][other_pin])
        if best is None:
            raise RuntimeError(f"no old register shares the clock of {instance}")
        return best[1]

    def rewire(self, instance, pin, net):
        self.rewired[(instance, pin)] = net
        self.old.instances[instance][pin] = net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 in both netlists")
    parser.add_argument("--endpoints", nargs="*", default=[], help="files of endpoints (instance pin) to rebuild")
    parser.add_argument("--words", type=int, default=256)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--ignore", default=r"^$", help="output ports that are not compared")
    parser.add_argument("--keep", default=r"^spare_|^scan_|^FILLER|^TAP", help="old cells never reused or removed")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.libs)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    ignored = re.compile(arguments.ignore)
    keep = re.compile(arguments.keep)
    patch = Patch(old, new, library, keep)
    patch.pending_inputs = []
    patch.index_old()

    # changed endpoints: those whose values differ on shared words of the sources, and those that an
    # earlier equivalence check named. Which endpoints are taken only decides how much is rebuilt, since
    # every rebuilt net has the patched synthesis's function by construction and the equivalence check
    # judges the rest.
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    held = {("port", port): 0 for port in arguments.hold}
    old_values = Simulation(old, arguments.words, held=held)
    new_values = Simulation(new, arguments.words, held=held)
    named = set()
    for path in arguments.endpoints:
        with open(path) as handle:
            named |= {tuple(line.split()) for line in handle if len(line.split()) == 2}
    changed = []
    for key in sorted(new_ends):
        if key not in old_ends or (key[0] == "port" and ignored.search(key[1])):
            continue
        if patch.old_structure.identity(old_ends[key]) == patch.new_structure.identity(new_ends[key]):
            continue
        if key in named or old_values.input_value(old_ends[key]).tobytes() != \
                new_values.input_value(new_ends[key]).tobytes():
            changed.append(key)
    ports = [key for key in changed if key[0] == "port"]
    if ports:
        raise RuntimeError("changed output ports: " + " ".join(key[1] for key in ports))
    print(f"{len(changed)} endpoints of {len(new_ends)} differ", flush=True)

    for instance, pin in changed:
        patch.rewire(instance, pin, patch.build(new_ends[(instance, pin)]))
    patch.finish_sequential()

    # every compared endpoint again, on the patched netlist from scratch
    old.index()
    check = Structure(old, patch.identities, "patched")
    left = [key for key in changed if
            check.identity(old.instances[key[0]][key[1]] if key[0] != "port" else key[1]) !=
            patch.new_structure.identity(new_ends[key])]
    unneeded = sorted({key[0] for key in new_ends if key[0] != "port" and key[0] not in old.instances})

    # sweep the gates that lost every load
    removed = []
    loads = collections.Counter({net: len(entries) for net, entries in old.loads.items()})
    queue = [old_ends[key] for key in changed if key[0] != "port"]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or loads[net] or net in old.outputs:
            continue
        seen.add(net)
        driver = old.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        if instance not in old.instances or instance in patch.added or keep.search(instance) or not library.is_logic(old.masters[instance]):
            continue
        outputs = [n for p, n in old.instances[instance].items() if old.is_output(instance, p)]
        if any(loads[n] for n in outputs) or any(n in old.outputs for n in outputs):
            continue
        removed.append(instance)
        cell = library.cells[old.masters[instance]]
        for pin in cell["inputs"]:
            source = old.instances[instance].get(pin)
            if source is not None:
                loads[source] -= 1
                if loads[source] == 0:
                    queue.append(source)
        del old.instances[instance]

    registers = sorted({key[0] for key in changed})
    reused = sum(1 for (instance, pin), net in patch.rewired.items() if not net.startswith("eco_"))
    added_masters = collections.Counter(master for master, _ in patch.added.values())
    report = [f"changed endpoints {len(changed)} in {len(registers)} registers and macros",
              f"new registers added {sum(1 for m, _ in patch.added.values() if not library.is_logic(m))}",
              f"endpoints given an old net of their identity {reused}",
              f"cells added {len(patch.added)}, removed {len(removed)}, pins rewired {len(patch.rewired)}",
              f"endpoints still differing {len(left)}",
              f"new registers left out {len(unneeded)}: " + " ".join(unneeded),
              "added masters " + " ".join(f"{m}:{c}" for m, c in added_masters.most_common()),
              "changed registers"]
    report.extend(f"  {name} {pin}" for name, pin in changed)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:6]))

    with open(arguments.patch, "w") as handle:
        for net in patch.new_nets:
            handle.write(f"net {net}\n")
        for name, (master, _) in patch.added.items():
            handle.write(f"add {name} {master}\n")
        for name, (master, connections) in patch.added.items():
            for pin, net in connections.items():
                handle.write(f"connect {name} {pin} {net}\n")
        for (instance, pin), net in patch.rewired.items():
            if instance in patch.added or instance in removed:
                continue
            handle.write(f"rewire {instance} {pin} {net}\n")
        for instance in removed:
            handle.write(f"remove {instance}\n")
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())
