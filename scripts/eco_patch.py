#!/usr/bin/env python3
"""Functional patch of a laid-out netlist towards a resynthesised one.

Registers, ports and macros carry the same names in both netlists, gates and nets do not. Every net of both
is simulated from shared values of those sources. Endpoints (register and macro inputs, output ports) whose
function differs mark the changed cones. Inside them, the first old nets whose function is gone are given
the new net that agrees with them on plain random words (its twin), and only the logic of the twin that the
old netlist lacks is copied. Endpoints that still differ take the new netlist's cone whole. Old gates left
without loads are removed. The patch is written as lines that the layout stage reads."""

import argparse
import collections
import re
import sys

import numpy as np

from netlist_logic import Library, Netlist, Simulation, constant

sys.setrecursionlimit(100000)


def endpoints(netlist, simulation):
    library = netlist.library
    found = {}
    for name, connections in netlist.instances.items():
        cell = library.cells.get(netlist.masters[name])
        if cell is None or not cell["sequential"]:
            continue
        for pin, net in connections.items():
            if netlist.is_output(name, pin) or pin in cell["clocks"]:
                continue
            found[(name, pin)] = (net, simulation.input_value(net))
    for port in netlist.outputs:
        found[("port", port)] = (port, simulation.input_value(port))
    return found


class Patch:
    def __init__(self, old, new, library, words, held, skip):
        self.old = old
        self.new = new
        self.library = library
        self.words = words
        self.held = held
        self.skip = skip
        self.added = {}
        self.new_nets = []
        self.rewired = {}
        self.built = {}
        self.count = 0
        self.new_sim = Simulation(new, words, held=held)
        self.plain_words = words // 4
        self.check = None

    # old nets by function, for reuse; nets of spares and of the scan path stay out
    def index_old(self, simulation):
        self.old_sim = simulation
        self.built = {}
        self.by_function = {}
        for net, value in simulation.value.items():
            if self.skip.search(net):
                continue
            driver = self.old.driver.get(net)
            if driver and self.skip.search(driver[0]):
                continue
            self.by_function.setdefault(value.tobytes(), net)
        self.inverted = {}
        for net, value in simulation.value.items():
            key = (~value).tobytes()
            if key not in self.by_function and not self.skip.search(net):
                self.inverted.setdefault(key, net)

    # an old net stands for a new one only if they also agree on the check words, where those are drawn
    def agrees(self, old_net, new_net, inverted=False):
        if self.check is None:
            return True
        check_old, check_new = self.check
        old_value = check_old.net_value(old_net)
        new_value = check_new.net_value(new_net)
        if old_value is None or new_value is None:
            return True
        return (old_value ^ new_value).tobytes() == (check_old.one if inverted else check_old.zero).tobytes()

    def fresh(self, stem):
        self.count += 1
        return f"eco_{stem}_{self.count}"

    def add_instance(self, name, master, connections):
        self.added[name] = (master, connections)
        self.old.instances[name] = dict(connections)
        self.old.masters[name] = master

    # an old net with the function of new net x, adding what the old netlist lacks
    def build(self, net):
        if net in self.built:
            return self.built[net]
        bit = constant(net)
        if bit is not None:
            return net
        value = self.new_sim.value.get(net)
        if value is None:
            value = self.new_sim.net_value(net)
        key = value.tobytes()
        if key in self.by_function and self.agrees(self.by_function[key], net):
            self.built[net] = self.by_function[key]
            return self.built[net]
        driver = self.new.driver.get(net)
        if driver is None:
            raise RuntimeError(f"new net {net} has no driver and no twin in the old netlist")
        instance, pin = driver
        master = self.new.masters[instance]
        cell = self.library.cells[master]
        if key in self.inverted and self.library.is_logic(master) and len(cell["inputs"]) > 1 and \
                self.agrees(self.inverted[key], net, inverted=True):
            source = self.inverted[key]
            output = self.fresh("net")
            self.new_nets.append(output)
            self.add_instance(self.fresh("inv"), self.inverter, {"A": source, "Y": output})
            self.built[net] = output
            return output
        if not self.library.is_logic(master) and instance in self.old.instances and instance not in self.added:
            raise RuntimeError(f"register {instance} changed its output function")
        output = self.fresh("net")
        self.new_nets.append(output)
        self.built[net] = output
        name = instance if not self.library.is_logic(master) else self.fresh("cell")
        connections = {pin: output}
        for other, other_net in self.new.instances[instance].items():
            if other == pin:
                continue
            if self.new.is_output(instance, other):
                continue
            if other in cell["clocks"]:
                connections[other] = self.clock_net(instance, other)
            else:
                connections[other] = self.build(other_net)
        self.add_instance(name, master, connections)
        return output

    # a new register's clock: the old clock net of a register on the same new clock net, with the longest
    # common name
    def clock_net(self, instance, pin):
        net = self.new.instances[instance][pin]
        best = None
        for other, other_pin in self.new.loads.get(net, []):
            if other in self.old.instances and other not in self.added and other_pin in self.old.instances[other]:
                common = len(_common_prefix(other, instance))
                if best is None or common > best[0]:
                    best = (common, self.old.instances[other][other_pin])
        if best is None:
            raise RuntimeError(f"no old register shares the clock of {instance}")
        return best[1]

    def rewire(self, instance, pin, net):
        self.rewired[(instance, pin)] = net
        self.old.instances[instance][pin] = net


def _common_prefix(a, b):
    size = 0
    while size < min(len(a), len(b)) and a[size] == b[size]:
        size += 1
    return a[:size]


def fan_in(netlist, nets):
    library = netlist.library
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or not library.is_logic(netlist.masters[driver[0]]):
            continue
        cell = library.cells[netlist.masters[driver[0]]]
        for pin in cell["inputs"]:
            source = netlist.instances[driver[0]].get(pin)
            if source is not None:
                stack.append(source)
    return seen


def fan_out(netlist, net):
    library = netlist.library
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance in netlist.instances and library.is_logic(netlist.masters[instance]):
                for other, other_net in netlist.instances[instance].items():
                    if netlist.is_output(instance, other):
                        stack.append(other_net)
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 in both netlists")
    parser.add_argument("--ignore", default=r"^$", help="output ports that are not compared")
    parser.add_argument("--keep", default=r"^spare_|^scan_|^FILLER|^TAP", help="old cells never reused or removed")
    parser.add_argument("--words", type=int, default=192)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--check-seeds", type=int, nargs="*", default=[17, 19, 23, 29, 31, 37, 41])
    parser.add_argument("--check-words", type=int, default=64)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.libs)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    held = {("port", port): 0 for port in arguments.hold}
    ignored = re.compile(arguments.ignore)
    skip = re.compile(arguments.keep)
    patch = Patch(old, new, library, arguments.words, held, skip)
    patch.inverter = min((m for m in library.cells if re.match(r"INVx1_ASAP7_75t_L$", m)), default="INVx1_ASAP7_75t_L")
    report = []

    new_ends = endpoints(new, patch.new_sim)
    plain_index = collections.defaultdict(list)
    for net, value in patch.new_sim.value.items():
        plain_index[value[:patch.plain_words].tobytes()].append(net)

    original_loads = {net: len(loads) for net, loads in old.loads.items()}
    first_differences = None
    substitutions = 0
    for round_number in range(arguments.rounds + 1):
        old.index()
        simulation = Simulation(old, arguments.words, held=held)
        patch.index_old(simulation)
        old_ends = endpoints(old, simulation)
        differing = [key for key in old_ends if key in new_ends and not (key[0] == "port" and ignored.search(key[1]))
                     and old_ends[key][1].tobytes() != new_ends[key][1].tobytes()]
        missing = [key for key in new_ends if key not in old_ends and key[0] != "port"]
        if first_differences is None:
            first_differences = sorted(differing)
            registers = sorted({key[0] for key in differing})
            report.append(f"changed endpoints {len(differing)} in {len(registers)} registers and macros")
            report.append(f"new registers {len({key[0] for key in missing})}")
        print(f"round {round_number}: {len(differing)} endpoints differ, {len(missing)} new", flush=True)
        if not differing or round_number == arguments.rounds:
            break

        # pairs of nets with one role: an old net of the changed cones whose function the new netlist lacks,
        # and a new net that agrees with it on the plain random words. Taken in the old netlist's order, the
        # earliest pair on each path is a cut: the old net's loads move to the new net, and everything behind
        # that old net follows.
        cone = fan_in(old, [old_ends[key][0] for key in differing])
        new_functions = set(value.tobytes() for value in patch.new_sim.value.values())
        new_functions |= set((~value).tobytes() for value in patch.new_sim.value.values())
        covered = set()
        differing_set = set(differing)
        made = 0
        for o in simulation.order_nets():
            if o not in cone or o in covered or skip.search(o):
                continue
            value = simulation.value[o]
            if value.tobytes() in new_functions:
                continue
            ones = int(np.unpackbits(value[:patch.plain_words].view(np.uint8)).sum())
            if ones < 0.02 * 64 * patch.plain_words or ones > 0.98 * 64 * patch.plain_words:
                continue
            candidates = [(x, False) for x in plain_index.get(value[:patch.plain_words].tobytes(), [])]
            candidates += [(x, True) for x in plain_index.get((~value)[:patch.plain_words].tobytes(), [])]
            candidates = [(x, inverted) for x, inverted in candidates
                          if patch.new_sim.value[x].tobytes() != (~value if inverted else value).tobytes()]
            if not candidates:
                continue
            best = None
            for twin, inverted in candidates:
                twin_value = ~patch.new_sim.value[twin] if inverted else patch.new_sim.value[twin]
                distance = int(np.unpackbits((twin_value ^ value).view(np.uint8)).sum())
                if best is None or distance < best[0]:
                    best = (distance, twin, inverted)
            _, twin, inverted = best
            source = patch.build(twin)
            if inverted:
                output = patch.fresh("net")
                patch.new_nets.append(output)
                patch.add_instance(patch.fresh("inv"), patch.inverter, {"A": source, "Y": output})
                source = output
            # every load moves: the new netlist has no use for the old function, and a load outside the cones
            # seen so far only waits for words that show its difference
            loads = [(i, p) for i, p in old.loads.get(o, []) if i in old.instances and not skip.search(i)]
            for instance, pin in loads:
                patch.rewire(instance, pin, source)
            covered |= fan_out(old, o)
            made += 1
        substitutions += made
        print(f"  {made} nets given their twins", flush=True)
        if made == 0:
            break

    # whatever still differs, and every new register, takes the new cone whole
    old.index()
    simulation = Simulation(old, arguments.words, held=held)
    patch.index_old(simulation)
    old_ends = endpoints(old, simulation)
    fallback = 0
    for key in sorted(new_ends):
        if key[0] == "port":
            continue
        if key in old_ends and old_ends[key][1].tobytes() == new_ends[key][1].tobytes():
            continue
        if key not in old_ends and key[0] not in patch.added:
            continue
        source = patch.build(new_ends[key][0])
        if key in old_ends:
            patch.rewire(key[0], key[1], source)
            fallback += 1
        elif key[0] in patch.added:
            patch.old.instances[key[0]][key[1]] = source
            patch.added[key[0]][1][key[1]] = source

    # the patch is judged again on words drawn from other seeds; endpoints that differ there take the new
    # cone whole, and old nets stand in for new ones only where both seeds agree
    for seed in arguments.check_seeds:
        old.index()
        check_new = Simulation(new, arguments.check_words, held=held, seed=seed)
        check_old = Simulation(old, arguments.check_words, held=held, seed=seed)
        check_new_ends = endpoints(new, check_new)
        check_old_ends = endpoints(old, check_old)
        wrong = [key for key in check_new_ends if key in check_old_ends and
                 not (key[0] == "port" and ignored.search(key[1])) and
                 check_old_ends[key][1].tobytes() != check_new_ends[key][1].tobytes()]
        print(f"check with seed {seed}: {len(wrong)} endpoints differ", flush=True)
        if not wrong:
            continue
        simulation = Simulation(old, arguments.words, held=held)
        patch.index_old(simulation)
        patch.check = (check_old, check_new)
        for key in sorted(wrong):
            patch.rewire(key[0], key[1], patch.build(new_ends[key][0]))
            fallback += 1
        patch.check = None

    # check, then sweep the gates that lost every load
    old.index()
    simulation = Simulation(old, arguments.words, held=held)
    old_ends = endpoints(old, simulation)
    # a register that only the new netlist has and that no built cone reached stays out, since every compared
    # endpoint agrees without it; the equivalence check then judges it
    unneeded = sorted({key[0] for key in new_ends if key[0] != "port" and key not in old_ends})
    left = [key for key in new_ends if not (key[0] == "port" and ignored.search(key[1])) and key[0] not in unneeded and
            (key not in old_ends or old_ends[key][1].tobytes() != new_ends[key][1].tobytes())]
    removed = []
    loads = collections.Counter()
    for net, entries in old.loads.items():
        loads[net] = len(entries)
    queue = [net for net, count in original_loads.items() if count and not loads[net]]
    while queue:
        net = queue.pop()
        driver = old.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        if instance in patch.added or skip.search(instance) or not library.is_logic(old.masters[instance]):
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

    added_masters = collections.Counter(master for master, _ in patch.added.values())
    report.append(f"twins given {substitutions}, endpoints rewired whole {fallback}")
    report.append(f"cells added {len(patch.added)}, removed {len(removed)}, pins rewired {len(patch.rewired)}")
    report.append(f"endpoints still differing {len(left)}")
    report.append(f"new registers left out {len(unneeded)}: " + " ".join(unneeded))
    report.append("added masters " + " ".join(f"{m}:{c}" for m, c in added_masters.most_common()))
    report.append("changed registers")
    report.extend(f"  {name} {pin}" for name, pin in first_differences)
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
