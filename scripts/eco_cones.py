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
    words = max(1, rows // 64)
    patterns = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
                0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
    index = np.arange(words, dtype=np.uint64)
    columns = []
    for variable in range(count):
        if variable < 6:
            columns.append(np.full(words, np.uint64(patterns[variable]), dtype=np.uint64))
        else:
            bits = (index >> np.uint64(variable - 6)) & np.uint64(1)
            columns.append(np.where(bits == 1, ~np.uint64(0), np.uint64(0)).astype(np.uint64))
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
        self.proved = 0
        self.cut_limit = 16
        self.gate_limit = 400
        self.inverter = "INVx1_ASAP7_75t_L"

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
            found = self.proved_match(current)
            if found is not None:
                self.realized[identity] = found
                stack.pop()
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

    # old nets that agree with the new one on the shared words are candidates, and one is kept only if the
    # two cones agree on every value of the nets where they meet. Both cones stop at old nets that already
    # stand for new ones and at sources, and the truth tables over those cut nets are compared whole.
    def proved_match(self, net):
        value = self.new_values.value.get(net)
        if value is None:
            return None
        candidates = [(o, False) for o in self.by_value.get(value.tobytes(), [])[:3]]
        candidates += [(o, True) for o in self.by_value.get((~value).tobytes(), [])[:2]]
        if not candidates:
            return None
        new_cone = self.new_cone(net)
        if new_cone is None:
            return None
        gates, cuts = new_cone
        for old_net, inverted in candidates:
            old_cone = self.old_cone(old_net, set(cuts.values()))
            if old_cone is None:
                continue
            old_gates, old_cuts = old_cone
            names = sorted(set(cuts.values()) | old_cuts)
            if len(names) > self.cut_limit:
                continue
            if len(names) not in self.identities.bases:
                self.identities.bases[len(names)] = basis(len(names))
            columns, mask = self.identities.bases[len(names)]
            by_name = dict(zip(names, columns))
            new_table = self.evaluate(self.new, gates, {n: by_name[c] for n, c in cuts.items()}, net, mask)
            old_table = self.evaluate(self.old, old_gates, {n: by_name[n] for n in old_cuts | set(cuts.values())
                                                            if n in by_name}, old_net, mask)
            if new_table is None or old_table is None:
                continue
            if inverted:
                old_table = ~old_table & mask
            if not np.array_equal(new_table, old_table):
                continue
            self.proved += 1
            if not inverted:
                return old_net
            output = self.fresh("net")
            self.new_nets.append(output)
            self.add_instance(self.fresh("inv"), self.inverter, {"A": old_net, "Y": output})
            return output
        return None

    def resolve(self, netlist, net):
        seen = 0
        while net in netlist.aliases and netlist.aliases[net] != net and seen < 100:
            net = netlist.aliases[net]
            seen += 1
        return net

    # gates of the new cone in order, and the old net that each cut stands for
    def new_cone(self, root):
        library = self.library
        gates = []
        cuts = {}
        done = set()
        stack = [root]
        while stack:
            current = stack[-1]
            if current in done or current in cuts:
                stack.pop()
                continue
            if constant(current) is not None:
                done.add(current)
                stack.pop()
                continue
            target = self.resolve(self.new, current)
            realized = self.realized.get(self.new_structure.identity(target))
            if current != root and realized is not None and realized in self.old_nets:
                cuts[current] = realized
                stack.pop()
                continue
            driver = self.new.driver.get(target)
            if driver is None or not library.is_logic(self.new.masters[driver[0]]):
                return None
            instance, pin = driver
            cell = library.cells[self.new.masters[instance]]
            inputs = [self.new.instances[instance].get(p) for p in cell["inputs"]]
            waiting = [n for n in inputs if n is not None and n not in done and n not in cuts]
            if waiting:
                if len(gates) + len(stack) > self.gate_limit:
                    return None
                stack.extend(waiting)
                continue
            gates.append((current, cell["code"][pin], inputs))
            done.add(current)
            stack.pop()
            if len(cuts) > self.cut_limit:
                return None
        return gates, cuts

    def old_cone(self, root, stops):
        library = self.library
        gates = []
        cuts = set()
        done = set()
        stack = [root]
        while stack:
            current = stack[-1]
            if current in done or current in cuts:
                stack.pop()
                continue
            if constant(current) is not None:
                done.add(current)
                stack.pop()
                continue
            driver = self.old.driver.get(current)
            if current in stops or driver is None or not library.is_logic(self.old.masters[driver[0]]):
                cuts.add(current)
                stack.pop()
                if len(cuts | stops) > self.cut_limit:
                    return None
                continue
            instance, pin = driver
            cell = library.cells[self.old.masters[instance]]
            inputs = [self.old.instances[instance].get(p) for p in cell["inputs"]]
            waiting = [n for n in inputs if n is not None and n not in done and n not in cuts]
            if waiting:
                if len(gates) + len(stack) > self.gate_limit:
                    return None
                stack.extend(waiting)
                continue
            gates.append((current, cell["code"][pin], inputs))
            done.add(current)
            stack.pop()
        return gates, cuts

    def evaluate(self, netlist, gates, cuts, root, mask):
        zero = np.zeros(len(mask), dtype=np.uint64)
        one = ~zero
        values = dict(cuts)

        def value_of(net):
            if net is None:
                return zero
            bit = constant(net)
            if bit is not None:
                return one if bit else zero
            return values.get(net)

        for output, code, inputs in gates:
            operands = tuple(value_of(n) for n in inputs)
            if any(v is None for v in operands):
                return None
            values[output] = code(operands, zero, one) & mask
        result = value_of(root)
        return None if result is None else result & mask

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
    parser.add_argument("--seeds", type=int, nargs="+", default=[7, 17, 19, 23, 29, 31, 37, 41])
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
    old_values = Simulation(old, arguments.words, held=held, seed=arguments.seeds[0])
    new_values = Simulation(new, arguments.words, held=held, seed=arguments.seeds[0])
    patch.new_values = new_values
    patch.old_nets = set(old.driver) | set(old.inputs)
    patch.by_value = {}
    for net, value in old_values.value.items():
        driver = old.driver.get(net)
        if keep.search(net) or (driver and keep.search(driver[0])) or not value.any() or not (~value).any():
            continue
        patch.by_value.setdefault(value.tobytes(), []).append(net)
    named = set()
    for path in arguments.endpoints:
        with open(path) as handle:
            named |= {tuple(line.split()) for line in handle if len(line.split()) == 2}
    # a tie shows only on some words, so every seed adds the endpoints that differ on it (seed 7 alone
    # missed 945 that seed 17 showed)
    compared = [key for key in sorted(new_ends) if key in old_ends and not (key[0] == "port" and ignored.search(key[1]))
                and patch.old_structure.identity(old_ends[key]) != patch.new_structure.identity(new_ends[key])]
    found = set(key for key in compared if key in named)
    for seed in arguments.seeds:
        if seed == arguments.seeds[0]:
            old_seed, new_seed = old_values, new_values
        else:
            old_seed = Simulation(old, arguments.words, held=held, seed=seed)
            new_seed = Simulation(new, arguments.words, held=held, seed=seed)
        found |= {key for key in compared if old_seed.input_value(old_ends[key]).tobytes() !=
                  new_seed.input_value(new_ends[key]).tobytes()}
        print(f"seed {seed}: {len(found)} changed endpoints", flush=True)
    changed = [key for key in compared if key in found]
    ports = [key for key in changed if key[0] == "port"]
    if ports:
        raise RuntimeError("changed output ports: " + " ".join(key[1] for key in ports))
    print(f"{len(changed)} endpoints of {len(new_ends)} differ", flush=True)

    for instance, pin in changed:
        patch.rewire(instance, pin, patch.build(new_ends[(instance, pin)]))
    patch.finish_sequential()

    # the changed endpoints again, simulated on the patched netlist from scratch
    old.index()
    check = Simulation(old, arguments.words, held=held, seed=arguments.seeds[0])
    left = [key for key in changed if check.input_value(old.instances[key[0]][key[1]]).tobytes() !=
            new_values.input_value(new_ends[key]).tobytes()]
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
              f"endpoints given an old net of their identity {reused}, gates proved equal to an old net {patch.proved}",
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
