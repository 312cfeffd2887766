#!/usr/bin/env python3
"""Functional patch of a laid-out netlist at the first signals that a source change reaches.

The frozen and the patched source are read as word-level references, and both references and the laid-out
netlist are simulated from the same words of registers, ports and macro outputs. A named wire of the heap
whose value differs between the two sources is a frontier where the laid-out netlist holds a net of its old
value: the new value is built from the patched reference's cells, reusing every laid-out net of a needed
value outside the fanout of the changed nets, and the loads of the old net move to the new one. A register
that the changed compares reach but whose input lies outside that fanout, or that still differs on the
words, has its whole input rebuilt, and registers that the frozen synthesis removed as unread come back as
plain flops. The patched netlist is checked against the patched source on seeds of its own.

With --whole, every reached input takes its cone from the patched synthesis instead; with --rectify as
well, the laid-out gates that can serve stay in place (see Rectifier), and only what they cannot serve is
copied."""

import argparse
import collections
import itertools
import multiprocessing
import re
import sys

import numpy as np

sys.setrecursionlimit(200000)

from netlist_logic import Library, Netlist, Simulation, constant
from word_logic import Reference, Evaluation, SEQUENTIAL_TYPES, as_int

WORK = {}


def differing_worker(seed):
    return WORK["differing"](seed)


CELLS = {
    "inv": ("INVx1_ASAP7_75t_L", lambda a: ~a),
    "and2": ("AND2x2_ASAP7_75t_L", lambda a, b: a & b),
    "and3": ("AND3x1_ASAP7_75t_L", lambda a, b, c: a & b & c),
    "and4": ("AND4x1_ASAP7_75t_L", lambda a, b, c, d: a & b & c & d),
    "or2": ("OR2x2_ASAP7_75t_L", lambda a, b: a | b),
    "or3": ("OR3x1_ASAP7_75t_L", lambda a, b, c: a | b | c),
    "or4": ("OR4x1_ASAP7_75t_L", lambda a, b, c, d: a | b | c | d),
    "nand2": ("NAND2xp5_ASAP7_75t_L", lambda a, b: ~(a & b)),
    "nor2": ("NOR2xp33_ASAP7_75t_L", lambda a, b: ~(a | b)),
    "xor2": ("XOR2xp5_ASAP7_75t_L", lambda a, b: a ^ b),
    "xnor2": ("XNOR2xp5_ASAP7_75t_L", lambda a, b: ~(a ^ b)),
    "ao21": ("AO21x1_ASAP7_75t_L", lambda a1, a2, b: (a1 & a2) | b),
    "ao22": ("AO22x1_ASAP7_75t_L", lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
}


class Builder:
    """New gates over literals (net, inverted), with the value of every new net."""

    def __init__(self, library, values, zero):
        self.library = library
        self.values = values
        self.zero = zero
        self.one = ~zero
        self.added = {}
        self.new_nets = []
        self.cache = {}
        self.count = 0
        self.pins = {}
        for kind, (master, function) in CELLS.items():
            cell = library.cells[master]
            inputs = cell["inputs"]
            output = next(iter(cell["outputs"]))
            generator = np.random.default_rng(len(inputs))
            words = [generator.integers(0, 2 ** 63, 4, dtype=np.uint64) for _ in inputs]
            if not (cell["code"][output](tuple(words), self.zero[:4], self.one[:4]) == function(*words)).all():
                raise RuntimeError(f"{master} does not compute {kind}")
            self.pins[kind] = (master, inputs, output)

    def value(self, literal):
        net, inverted = literal
        if net == "1'b0":
            base = self.zero
        elif net == "1'b1":
            base = self.one
        else:
            base = self.values[net]
        return ~base if inverted else base

    def fresh(self):
        self.count += 1
        return self.count

    def gate(self, kind, nets):
        key = (kind, tuple(nets))
        if kind in ("and2", "and3", "and4", "or2", "or3", "or4", "nand2", "nor2", "xor2", "xnor2"):
            key = (kind, tuple(sorted(nets)))
        found = self.cache.get(key)
        if found:
            return found
        master, inputs, output = self.pins[kind]
        number = self.fresh()
        name = f"ecx_cell_{number}"
        net = f"ecx_net_{number}"
        connections = dict(zip(inputs, nets))
        connections[output] = net
        self.added[name] = (master, connections)
        self.new_nets.append(net)
        self.values[net] = CELLS[kind][1](*[self.values[n] for n in nets])
        self.cache[key] = net
        return net

    def copy(self, master, inputs, outputs):
        """A copy of a library cell on the given input nets (constants as 1'b0 and 1'b1)."""
        cell = self.library.cells[master]
        number = self.fresh()
        name = f"ecx_cell_{number}"
        connections = dict(inputs)
        values = tuple(self.values[inputs[p]] if inputs.get(p) not in ("1'b0", "1'b1", None)
                       else (self.one if inputs.get(p) == "1'b1" else self.zero) for p in cell["inputs"])
        made = {}
        for pin in outputs:
            net = f"ecx_net_{number}" if len(outputs) == 1 else f"ecx_net_{number}_{pin}"
            connections[pin] = net
            self.new_nets.append(net)
            self.values[net] = cell["code"][pin](values, self.zero, self.one)
            made[pin] = net
        self.added[name] = (master, connections)
        return made

    def positive(self, literal):
        net, inverted = literal
        if net in ("1'b0", "1'b1"):
            raise RuntimeError("constant reached a gate")
        return self.gate("inv", [net]) if inverted else net

    @staticmethod
    def constant(literal):
        net, inverted = literal
        if net == "1'b0":
            return 1 if inverted else 0
        if net == "1'b1":
            return 0 if inverted else 1
        return None

    def invert(self, literal):
        return (literal[0], not literal[1])

    def reduce(self, literals, identity):
        kept = []
        for literal in literals:
            bit = self.constant(literal)
            if bit == 1 - identity:
                return ("1'b1", False) if identity == 0 else ("1'b0", False)
            if bit is None and literal not in kept:
                kept.append(literal)
        if not kept:
            return ("1'b1", False) if identity == 1 else ("1'b0", False)
        return kept

    def conjunction(self, literals):
        kept = self.reduce(literals, 1)
        if isinstance(kept, tuple):
            return kept
        while len(kept) > 1:
            negative = [l for l in kept if l[1]]
            if len(negative) >= 2:
                first, second = negative[:2]
                kept = [l for l in kept if l not in (first, second)]
                kept.append((self.gate("nor2", [first[0], second[0]]), False))
                continue
            group, kept = kept[:4], kept[4:]
            kept.append((self.gate(f"and{len(group)}", [self.positive(l) for l in group]), False))
        return kept[0]

    def disjunction(self, literals):
        kept = self.reduce(literals, 0)
        if isinstance(kept, tuple):
            return kept
        while len(kept) > 1:
            negative = [l for l in kept if l[1]]
            if len(negative) >= 2:
                first, second = negative[:2]
                kept = [l for l in kept if l not in (first, second)]
                kept.append((self.gate("nand2", [first[0], second[0]]), False))
                continue
            group, kept = kept[:4], kept[4:]
            kept.append((self.gate(f"or{len(group)}", [self.positive(l) for l in group]), False))
        return kept[0]

    def carry_into_top(self, a, b, carry):
        """Carry out of a + b + carry, by a tree of generate and propagate pairs."""
        if not a:
            return carry
        pairs = [(self.conjunction([x, y]), self.disjunction([x, y])) for x, y in zip(a, b)]
        while len(pairs) > 1:
            combined = []
            for index in range(0, len(pairs) - 1, 2):
                g_low, p_low = pairs[index]
                g_high, p_high = pairs[index + 1]
                if self.constant(g_low) is None and self.constant(p_high) is None and self.constant(g_high) is None:
                    generate = (self.gate("ao21", [self.positive(p_high), self.positive(g_low),
                                                   self.positive(g_high)]), False)
                else:
                    generate = self.disjunction([g_high, self.conjunction([p_high, g_low])])
                combined.append((generate, self.conjunction([p_high, p_low])))
            if len(pairs) % 2:
                combined.append(pairs[-1])
            pairs = combined
        generate, propagate = pairs[0]
        return self.disjunction([generate, self.conjunction([propagate, carry])])

    def exclusive(self, a, b):
        for first, second in ((a, b), (b, a)):
            bit = self.constant(first)
            if bit is not None:
                return self.invert(second) if bit else second
        inverted = a[1] != b[1]
        return (self.gate("xor2", [a[0], b[0]]), inverted)

    def choice(self, select, when_zero, when_one):
        bit = self.constant(select)
        if bit is not None:
            return when_one if bit else when_zero
        if when_zero == when_one:
            return when_zero
        if self.constant(when_zero) == 0:
            return self.conjunction([select, when_one])
        if self.constant(when_one) == 0:
            return self.conjunction([self.invert(select), when_zero])
        if self.constant(when_one) == 1:
            return self.disjunction([select, when_zero])
        if self.constant(when_zero) == 1:
            return self.disjunction([self.invert(select), when_one])
        high = self.positive(select)
        low = self.positive(self.invert(select))
        return (self.gate("ao22", [high, self.positive(when_one), low, self.positive(when_zero)]), False)


class Patcher:
    def __init__(self, frozen, patched_reference, frozen_reference, library, simulation, evaluation_old,
                 evaluation_new, registers, keep):
        self.netlist = frozen
        self.reference = patched_reference
        self.old_reference = frozen_reference
        self.library = library
        self.simulation = simulation
        self.old_values = evaluation_old
        self.new_values = evaluation_new
        self.registers = registers
        self.keep = keep
        values = dict(simulation.value)
        self.builder = Builder(library, values, simulation.zero)
        self.tainted = set()
        self.index = collections.defaultdict(list)
        for net, value in simulation.value.items():
            driver = frozen.driver.get(net)
            if keep.search(net) or (driver and keep.search(driver[0])):
                continue
            self.index[value.tobytes()].append(net)
        self.memo = {}
        self.exact_memo = {}
        self.driver = {}
        for name, cell in patched_reference.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for position, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, pin, position)
        self.rewired = {}
        self.new_registers = []
        self.pending_registers = 0
        self.register_master = "DFFHQNx1_ASAP7_75t_L"
        self.register_names = {}
        self.bit_name = {}
        for name, bits in patched_reference.names.items():
            for position, bit in enumerate(bits):
                self.bit_name.setdefault(bit, name if len(bits) == 1 else f"{name}[{position}]")
        self.port_net = {}
        for port, entry in patched_reference.ports.items():
            if entry["direction"] == "input":
                for position, bit in enumerate(entry["bits"]):
                    label = port if len(entry["bits"]) == 1 else f"{port}[{position}]"
                    self.port_net[bit] = label
        self.data_of = {}
        for name, cell in patched_reference.cells.items():
            if cell["type"] in SEQUENTIAL_TYPES:
                for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                    self.data_of[q] = d

    def lookup(self, value):
        for inverted, key in ((False, value.tobytes()), (True, (~value).tobytes())):
            for net in self.index.get(key, []):
                if net not in self.tainted:
                    return (net, inverted)
        return None

    def fanout(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if not self.library.is_logic(self.netlist.masters.get(instance, "")):
                    continue
                for other_pin, other in self.netlist.instances[instance].items():
                    if self.netlist.is_output(instance, other_pin):
                        stack.append(other)
        return seen

    def realize(self, bit):
        if isinstance(bit, str):
            return ("1'b1", False) if bit == "1" else ("1'b0", False)
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.new_values.bit(current)
            # the words cannot tell a value that they hardly ever toggle from a constant or a rare condition
            if min(self.ones(value), self.ones(~value)) < self.RARE:
                self.memo[current] = self.realize_exact(current)
                stack.pop()
                continue
            found = self.lookup(value)
            if found is not None:
                self.memo[current] = found
                stack.pop()
                continue
            if current not in self.driver:
                raise RuntimeError(f"no net of the value of source bit {current}")
            name, pin, position = self.driver[current]
            cell = self.reference.cells[name]
            if cell["type"] in SEQUENTIAL_TYPES:
                self.memo[current] = self.new_register(current, cell)
                stack.pop()
                continue
            if not cell["type"].startswith("$"):
                raise RuntimeError(f"no net of the value of {cell['type']} {name} {pin}[{position}]")
            needed = [b for b in self.inputs_of(cell, position) if not isinstance(b, str) and b not in self.memo]
            if needed:
                stack.extend(needed)
                continue
            literal = self.build(cell, position, self.realize)
            if (self.builder.value(literal) != value).any():
                raise RuntimeError(f"built {cell['type']} {name} bit {position} differs from the reference")
            self.memo[current] = literal
            self.index[self.builder.value((literal[0], False)).tobytes()].append(literal[0])
            stack.pop()
        return self.memo[bit]

    RARE = 64

    @staticmethod
    def ones(value):
        return int(np.unpackbits(value.view(np.uint8)).sum())

    def leaf(self, bit):
        if bit in self.port_net:
            net = self.port_net[bit]
            if net not in self.netlist.inputs:
                raise RuntimeError(f"no input port {net} in the laid-out netlist")
            return (net, False)
        found = self.lookup(self.new_values.bit(bit))
        if found is not None:
            return found
        name, pin, position = self.driver[bit]
        cell = self.reference.cells[name]
        if cell["type"] in SEQUENTIAL_TYPES:
            return self.new_register(bit, cell)
        raise RuntimeError(f"no net of the value of {cell['type']} {name} {pin}[{position}]")

    def exact_literal(self, bit):
        if isinstance(bit, str):
            return ("1'b1", False) if bit == "1" else ("1'b0", False)
        return self.exact_memo[bit]

    # the patched source's cells down to registers, ports and macro outputs, reusing no laid-out net
    # between them, so that the result is right whatever the words show
    def realize_exact(self, bit):
        if isinstance(bit, str):
            return ("1'b1", False) if bit == "1" else ("1'b0", False)
        memo = self.exact_memo
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            cell = self.reference.cells[driver[0]] if driver else None
            if cell is None or cell["type"] in SEQUENTIAL_TYPES or not cell["type"].startswith("$"):
                memo[current] = self.leaf(current)
                stack.pop()
                continue
            needed = [b for b in self.inputs_of(cell, driver[2]) if not isinstance(b, str) and b not in memo]
            if needed:
                stack.extend(needed)
                continue
            literal = self.build(cell, driver[2], self.exact_literal)
            if (self.builder.value(literal) != self.new_values.bit(current)).any():
                raise RuntimeError(f"built {cell['type']} {driver[0]} bit {driver[2]} differs from the reference")
            memo[current] = literal
            stack.pop()
        return memo[bit]

    # a register that the frozen synthesis removed as unread: a plain flop beside its neighbours, clocked
    # from the clock net of the frozen register with the longest common name; its input follows later
    def new_register(self, bit, cell):
        name = self.bit_name[bit]
        instance = self.register_names.get(name, name + "$_DFF_P_")
        if instance in self.builder.added:
            return (self.builder.added[instance][1]["QN"], True)
        best = None
        for other, frozen_instance in self.registers.items():
            size = 0
            while size < min(len(other), len(name)) and other[size] == name[size]:
                size += 1
            if best is None or size > best[0]:
                best = (size, frozen_instance)
        clock = self.netlist.instances[best[1]]["CLK"]
        output = f"ecx_q_{len(self.new_registers)}"
        self.builder.new_nets.append(output)
        self.builder.added[instance] = (self.register_master, {"CLK": clock, "QN": output})
        self.builder.values[output] = ~self.new_values.bit(bit)
        self.new_registers.append((instance, self.data_of[bit]))
        return (output, True)

    def finish_registers(self):
        while self.pending_registers < len(self.new_registers):
            instance, data = self.new_registers[self.pending_registers]
            self.pending_registers += 1
            self.builder.added[instance][1]["D"] = self.builder.positive(self.realize(data))

    def parameters(self, cell):
        return {k: as_int(v) for k, v in cell.get("parameters", {}).items() if k.endswith(("WIDTH", "SIGNED"))}

    def extended(self, cell, pin, width):
        parameters = self.parameters(cell)
        bits = list(cell["connections"][pin])
        signed = parameters.get("A_SIGNED") and parameters.get("B_SIGNED", parameters.get("A_SIGNED"))
        fill = bits[-1] if signed and bits else "0"
        return (bits + [fill] * width)[:width]

    def inputs_of(self, cell, position):
        kind = cell["type"]
        parameters = self.parameters(cell)
        width = parameters.get("Y_WIDTH", parameters.get("WIDTH"))
        connections = cell["connections"]
        if kind in ("$and", "$or", "$xor", "$xnor", "$not"):
            bits = [self.extended(cell, "A", width)[position]]
            if kind != "$not":
                bits.append(self.extended(cell, "B", width)[position])
            return bits
        if kind == "$mux":
            return [connections["S"][0], connections["A"][position], connections["B"][position]]
        if kind == "$pmux":
            return list(connections["S"]) + [connections["A"][position]] + \
                [connections["B"][k * width + position] for k in range(len(connections["S"]))]
        if position > 0 and kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$reduce_or", "$reduce_and",
                                     "$reduce_bool", "$logic_not", "$reduce_xor"):
            return []
        if kind in ("$reduce_or", "$reduce_and", "$reduce_bool", "$logic_not", "$reduce_xor"):
            return list(connections["A"])
        if kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge"):
            size = max(parameters["A_WIDTH"], parameters["B_WIDTH"]) + 1
            return self.extended(cell, "A", size) + self.extended(cell, "B", size)
        if kind in ("$add", "$sub"):
            return self.extended(cell, "A", width)[:position + 1] + self.extended(cell, "B", width)[:position + 1]
        raise RuntimeError(f"no gates for {kind}")

    def build(self, cell, position, get):
        kind = cell["type"]
        parameters = self.parameters(cell)
        width = parameters.get("Y_WIDTH", parameters.get("WIDTH"))
        connections = cell["connections"]
        builder = self.builder
        if kind == "$not":
            return builder.invert(get(self.extended(cell, "A", width)[position]))
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a = get(self.extended(cell, "A", width)[position])
            b = get(self.extended(cell, "B", width)[position])
            if kind == "$and":
                return builder.conjunction([a, b])
            if kind == "$or":
                return builder.disjunction([a, b])
            result = builder.exclusive(a, b)
            return builder.invert(result) if kind == "$xnor" else result
        if kind == "$mux":
            return builder.choice(get(connections["S"][0]), get(connections["A"][position]),
                                  get(connections["B"][position]))
        if kind == "$pmux":
            selects = [get(s) for s in connections["S"]]
            terms = [builder.conjunction([builder.invert(s) for s in selects] + [get(connections["A"][position])])]
            for k, select in enumerate(selects):
                terms.append(builder.conjunction([select, get(connections["B"][k * width + position])]))
            return builder.disjunction(terms)
        if position > 0 and kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$reduce_or", "$reduce_and",
                                     "$reduce_bool", "$logic_not", "$reduce_xor"):
            return ("1'b0", False)
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not"):
            result = builder.disjunction([get(b) for b in connections["A"]])
            return builder.invert(result) if kind == "$logic_not" else result
        if kind == "$reduce_and":
            return builder.conjunction([get(b) for b in connections["A"]])
        if kind in ("$eq", "$ne"):
            size = max(parameters["A_WIDTH"], parameters["B_WIDTH"])
            a = [get(b) for b in self.extended(cell, "A", size)]
            b = [get(x) for x in self.extended(cell, "B", size)]
            result = builder.conjunction([builder.invert(builder.exclusive(x, y)) for x, y in zip(a, b)])
            return builder.invert(result) if kind == "$ne" else result
        if kind in ("$lt", "$le", "$gt", "$ge"):
            size = max(parameters["A_WIDTH"], parameters["B_WIDTH"]) + 1
            a = [get(b) for b in self.extended(cell, "A", size)]
            b = [get(x) for x in self.extended(cell, "B", size)]
            if kind in ("$gt", "$le"):
                a, b = b, a
            complement = [builder.invert(y) for y in b]
            carry = builder.carry_into_top(a[:-1], complement[:-1], ("1'b1", False))
            result = builder.exclusive(builder.exclusive(a[-1], complement[-1]), carry)
            return builder.invert(result) if kind in ("$le", "$ge") else result
        if kind in ("$add", "$sub"):
            a = [get(b) for b in self.extended(cell, "A", width)[:position + 1]]
            b = [get(x) for x in self.extended(cell, "B", width)[:position + 1]]
            if kind == "$sub":
                b = [builder.invert(y) for y in b]
            carry = builder.carry_into_top(a[:-1], b[:-1], ("1'b1", False) if kind == "$sub" else ("1'b0", False))
            return builder.exclusive(builder.exclusive(a[-1], b[-1]), carry)
        raise RuntimeError(f"no gates for {kind}")

    def move_loads(self, net, literal):
        target = self.builder.positive(literal)
        for instance, pin in list(self.netlist.loads.get(net, [])):
            if instance in self.builder.added:
                continue
            self.rewired[(instance, pin)] = target
            self.netlist.instances[instance][pin] = target
        return target


class SynthesisCones:
    """Cones of the patched synthesis copied into the laid-out netlist, down to its registers (paired by
    name), ports and macro outputs. The synthesis is timing-driven and proved against the patched source,
    so a copied cone is right by construction where its registers correspond, and it is no deeper than the
    synthesis made it."""

    def __init__(self, patcher, synthesis, held):
        self.patcher = patcher
        self.synthesis = synthesis
        self.library = patcher.library
        self.held = held
        self.memo = {}
        self.pending = []
        self.registers = {}
        for name, master in synthesis.masters.items():
            cell = self.library.cells.get(master)
            if cell is not None and cell["sequential"] and "$" in name:
                self.registers[name.split("$")[0]] = name
        self.copies = 0
        self.registers_added = 0
        self.ties = {}
        # with a rectifier, a synthesis net whose value a laid-out net of unchanged function already has
        # takes that net instead of a copy; the exact memo copies everything, for inputs built again
        self.rectifier = None
        self.reuse = False
        self.exact_memo = {}
        self.reused = 0

    def register_data(self, name):
        instance = self.registers.get(name)
        if instance is None:
            raise RuntimeError(f"no register {name} in the patched synthesis")
        return self.synthesis.instances[instance]["D"]

    def macro_input(self, instance, pin):
        connections = self.synthesis.instances.get(instance)
        if connections is None or pin not in connections:
            raise RuntimeError(f"no macro pin {instance}/{pin} in the patched synthesis")
        return connections[pin]

    def leaf(self, net, instance, pin):
        netlist = self.patcher.netlist
        master = self.synthesis.masters[instance]
        cell = self.library.cells.get(master)
        if cell is not None and cell["sequential"] and "$" in instance:
            base = instance.split("$")[0]
            frozen = self.patcher.registers.get(base)
            added = self.patcher.builder.added.get(instance)
            if frozen is None and added is not None:
                return (added[1]["QN"], pin == "Q")
            if frozen is None:
                return self.new_register(instance, base, pin)
            connections = netlist.instances[frozen]
            if pin in connections:
                return (connections[pin], False)
            other = {"Q": "QN", "QN": "Q"}.get(pin)
            if other in connections:
                return (connections[other], True)
            raise RuntimeError(f"register {frozen} has no output for {instance}/{pin}")
        connections = netlist.instances.get(instance)
        if connections is None or pin not in connections:
            raise RuntimeError(f"no laid-out pin {instance}/{pin} for the synthesis net {net}")
        return (connections[pin], False)

    # a register that the frozen synthesis removed: a plain flop clocked like its nearest named neighbour
    def new_register(self, instance, base, pin):
        patcher = self.patcher
        reference = patcher.reference
        bit = reference.named_bit.get(base)
        if bit is None:
            raise RuntimeError(f"new register {base} is not named in the patched source")
        best = None
        for other, frozen_instance in patcher.registers.items():
            size = 0
            while size < min(len(other), len(base)) and other[size] == base[size]:
                size += 1
            if best is None or size > best[0]:
                best = (size, frozen_instance)
        clock = patcher.netlist.instances[best[1]]["CLK"]
        output = f"ecx_sq_{self.registers_added}"
        self.registers_added += 1
        patcher.builder.new_nets.append(output)
        patcher.builder.added[instance] = (patcher.register_master, {"CLK": clock, "QN": output})
        patcher.builder.values[output] = ~patcher.new_values.bit(bit)
        self.pending.append((instance, self.synthesis.instances[instance]["D"]))
        literal = (output, True)
        return literal if pin == "Q" else (output, False)

    def literal(self, net):
        synthesis = self.synthesis
        memo = self.memo if self.reuse else self.exact_memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            bit = constant(current)
            if bit is not None:
                memo[current] = ("1'b1", False) if bit else ("1'b0", False)
                stack.pop()
                continue
            alias = synthesis.aliases.get(current)
            if alias is not None:
                if alias not in memo:
                    stack.append(alias)
                    continue
                memo[current] = memo[alias]
                stack.pop()
                continue
            if current in synthesis.inputs:
                if current not in self.patcher.netlist.inputs:
                    raise RuntimeError(f"no input port {current} in the laid-out netlist")
                else:
                    memo[current] = (current, False)
                stack.pop()
                continue
            driver = synthesis.driver.get(current)
            if driver is None:
                raise RuntimeError(f"synthesis net {current} has no driver")
            instance, pin = driver
            master = synthesis.masters[instance]
            if not self.library.is_logic(master):
                memo[current] = self.leaf(current, instance, pin)
                stack.pop()
                continue
            cell = self.library.cells[master]
            connections = synthesis.instances[instance]
            needed = [connections[p] for p in cell["inputs"] if p in connections and connections[p] not in memo]
            if needed:
                stack.extend(needed)
                continue
            builder = self.patcher.builder
            if self.reuse and self.rectifier is not None and len(cell["outputs"]) == 1:
                found = self.rectifier.reusable(current)
                if found is not None:
                    memo[current] = found
                    self.reused += 1
                    stack.pop()
                    continue
            inputs = {p: self.net(memo[connections[p]]) for p in cell["inputs"] if p in connections}
            outputs = builder.copy(master, inputs, [p for p in cell["outputs"] if p in connections])
            for output_pin, new_net in outputs.items():
                memo[connections[output_pin]] = (new_net, False)
            self.copies += 1
            stack.pop()
        return memo[net]

    # a constant input comes from a tie cell of the copy's own, since the router has no net for it
    def net(self, literal):
        builder = self.patcher.builder
        bit = builder.constant(literal)
        if bit is None:
            return builder.positive(literal)
        if bit not in self.ties:
            master, pin = ("TIEHIx1_ASAP7_75t_L", "H") if bit else ("TIELOx1_ASAP7_75t_L", "L")
            self.ties[bit] = builder.copy(master, {}, [pin])[pin]
        return self.ties[bit]

    def finish_registers(self):
        while self.pending:
            instance, data = self.pending.pop()
            self.patcher.builder.added[instance][1]["D"] = self.net(self.literal(data))


class Rectifier:
    """A patch that keeps the laid-out logic wherever it can serve. Each reached register or macro input
    asks for the function of its net in the patched synthesis. Going from the inputs back towards the
    sources, a laid-out net all of whose loads ask for one function either has it already (on the words),
    or its gate computes the same function of its inputs as the synthesis gate that drives the asked net
    (buffers and inverters followed on both sides, inputs paired by the truth tables), and then the gate
    stays and its inputs ask in turn; otherwise the asked value is brought in from the patched synthesis,
    reusing laid-out nets of unchanged function, and the loads move to it. A gate that stays with new
    inputs changes its function, and so does every net after it up to the inputs that asked: those nets
    are never reused."""

    def __init__(self, patcher, cones):
        self.patcher = patcher
        self.cones = cones
        self.netlist = patcher.netlist
        self.synthesis = cones.synthesis
        self.library = patcher.library
        self.builder = patcher.builder
        self.zero = self.builder.zero
        self.one = self.builder.one
        self.new_values = {}
        self.requirement = {}
        self.state = {}
        self.mapping_cache = {}
        self.kind_cache = {}
        self.proved = {}
        self.stats = collections.Counter()
        cones.rectifier = self

    def rare(self, value):
        return min(Patcher.ones(value), Patcher.ones(~value)) < self.patcher.RARE

    def new_value(self, net):
        """The value of a net of the patched synthesis on the words."""
        memo = self.new_values
        synthesis = self.synthesis
        library = self.library
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            bit = constant(current)
            if bit is not None:
                memo[current] = self.one if bit else self.zero
                stack.pop()
                continue
            alias = synthesis.aliases.get(current)
            if alias is not None:
                if alias not in memo:
                    stack.append(alias)
                    continue
                memo[current] = memo[alias]
                stack.pop()
                continue
            if current in synthesis.inputs:
                memo[current] = self.builder.values[current]
                stack.pop()
                continue
            driver = synthesis.driver.get(current)
            if driver is None:
                raise RuntimeError(f"synthesis net {current} has no driver")
            instance, pin = driver
            master = synthesis.masters[instance]
            if not library.is_logic(master):
                cell = library.cells.get(master)
                base = instance.split("$")[0]
                if cell is not None and cell["sequential"] and "$" in instance and \
                        base not in self.patcher.registers and instance not in self.builder.added:
                    value = self.patcher.new_values.bit(self.patcher.reference.named_bit[base])
                    memo[current] = value if pin == "Q" else ~value
                else:
                    memo[current] = self.builder.value(self.cones.leaf(current, instance, pin))
                stack.pop()
                continue
            cell = library.cells[master]
            connections = synthesis.instances[instance]
            needed = [connections[p] for p in cell["inputs"] if p in connections and connections[p] not in memo]
            if needed:
                stack.extend(needed)
                continue
            values = tuple(memo[connections[p]] if p in connections else self.zero for p in cell["inputs"])
            for output in cell["outputs"]:
                if output in connections:
                    memo[connections[output]] = cell["code"][output](values, self.zero, self.one)
            stack.pop()
        return memo[net]

    def target_value(self, literal):
        value = self.new_value(literal[0])
        return ~value if literal[1] else value

    def old_value(self, net):
        value = self.patcher.simulation.net_value(net)
        if value is None:
            raise RuntimeError(f"laid-out net {net} has no value")
        return value

    # truth tables over all input combinations of a one-output cell
    @staticmethod
    def patterns(count):
        size = 1 << count
        words = max(1, size // 64)
        columns = []
        for position in range(count):
            bits = ((np.arange(words * 64) >> position) & 1).astype(np.uint64)
            if size < 64:
                bits[size:] = 0
            column = np.zeros(words, dtype=np.uint64)
            for word in range(words):
                chunk = bits[word * 64:(word + 1) * 64]
                column[word] = np.uint64(int(sum(int(b) << k for k, b in enumerate(chunk))))
            columns.append(column)
        mask = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        if size < 64:
            mask[0] = np.uint64((1 << size) - 1)
        return columns, mask

    def kind(self, master):
        """'buffer', 'inverter', 'gate' (one output) or None."""
        if master in self.kind_cache:
            return self.kind_cache[master]
        cell = self.library.cells.get(master)
        result = None
        if cell is not None and "code" in cell and len(cell["outputs"]) == 1 and cell["inputs"]:
            if len(cell["inputs"]) == 1:
                columns, mask = self.patterns(1)
                output = next(iter(cell["code"].values()))
                table = output(tuple(columns), np.zeros(1, np.uint64), ~np.zeros(1, np.uint64)) & mask
                result = "buffer" if (table == columns[0]).all() else \
                    "inverter" if (table == (~columns[0] & mask)).all() else "gate"
            else:
                result = "gate"
        self.kind_cache[master] = result
        return result

    def mappings(self, old_master, new_master, inverted):
        """Pairings of the synthesis gate's inputs to the laid-out gate's under which the laid-out gate
        computes the synthesis gate's function (its complement if inverted)."""
        key = (old_master, new_master, inverted)
        if key in self.mapping_cache:
            return self.mapping_cache[key]
        old = self.library.cells[old_master]
        new = self.library.cells[new_master]
        found = []
        count = len(old["inputs"])
        if count == len(new["inputs"]) and count <= 9:
            columns, mask = self.patterns(count)
            zero = np.zeros(len(mask), np.uint64)
            old_table = next(iter(old["code"].values()))(tuple(columns), zero, ~zero) & mask
            new_code = next(iter(new["code"].values()))
            if count <= 4:
                candidates = itertools.permutations(range(count))
            elif sorted(old["inputs"]) == sorted(new["inputs"]):
                groups = collections.defaultdict(list)
                for position, pin in enumerate(new["inputs"]):
                    groups[re.match(r"[A-Za-z]+", pin).group(0)].append(position)
                group_lists = list(groups.values())

                def grouped():
                    for choice in itertools.product(*(itertools.permutations(g) for g in group_lists)):
                        permutation = [0] * count
                        for group, chosen in zip(group_lists, choice):
                            for source, target in zip(group, chosen):
                                permutation[source] = old["inputs"].index(new["inputs"][target])
                        yield tuple(permutation)
                candidates = grouped()
            else:
                candidates = []
            for permutation in candidates:
                table = new_code(tuple(columns[permutation[i]] for i in range(count)), zero, ~zero) & mask
                if inverted:
                    table = ~table & mask
                if (table == old_table).all():
                    found.append(permutation)
        self.mapping_cache[key] = found
        return found

    def strip(self, literal):
        """The synthesis literal with buffers and inverters in front of it followed."""
        net, inverted = literal
        while True:
            alias = self.synthesis.aliases.get(net)
            if alias is not None:
                net = alias
                continue
            driver = self.synthesis.driver.get(net)
            if driver is None:
                return net, inverted
            kind = self.kind(self.synthesis.masters[driver[0]])
            if kind not in ("buffer", "inverter"):
                return net, inverted
            master = self.synthesis.masters[driver[0]]
            net = self.synthesis.instances[driver[0]][self.library.cells[master]["inputs"][0]]
            inverted = inverted if kind == "buffer" else not inverted

    def old_through(self, net, inverted):
        """The laid-out literal with buffers and inverters in front of it followed."""
        netlist = self.netlist
        while True:
            alias = netlist.aliases.get(net)
            if alias is not None:
                net = alias
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                return net, inverted
            master = netlist.masters[driver[0]]
            kind = self.kind(master)
            if kind not in ("buffer", "inverter"):
                return net, inverted
            net = netlist.instances[driver[0]][self.library.cells[master]["inputs"][0]]
            inverted = inverted if kind == "buffer" else not inverted

    def same(self, old_net, old_inverted, new_net, new_inverted):
        """Proved by structure: the laid-out literal equals the synthesis literal, gate for gate down to
        the same registers, ports and macro outputs, with buffers and inverters followed and the inputs of
        each pair of gates paired by their truth tables. The words only order the pairings tried."""
        old_net, old_inverted = self.old_through(old_net, old_inverted)
        new_net, new_inverted = self.strip((new_net, new_inverted))
        key = (old_net, new_net, old_inverted != new_inverted)
        if key in self.proved:
            return self.proved[key]
        self.proved[key] = False
        result = False
        flip = old_inverted != new_inverted
        old_constant = constant(old_net)
        new_constant = constant(new_net)
        driver = self.synthesis.driver.get(new_net)
        old_driver = self.netlist.driver.get(old_net)
        if new_constant is not None or old_constant is not None:
            result = new_constant is not None and old_constant is not None and (new_constant != old_constant) == flip
        elif driver is None or not self.library.is_logic(self.synthesis.masters[driver[0]]):
            if driver is None:
                leaf = (new_net, False) if new_net in self.synthesis.inputs else None
            elif "$" in driver[0] and driver[0].split("$")[0] not in self.patcher.registers and \
                    self.library.cells.get(self.synthesis.masters[driver[0]], {}).get("sequential"):
                leaf = None
            else:
                leaf = self.cones.leaf(new_net, driver[0], driver[1])
            if leaf is not None:
                leaf_net, leaf_inverted = self.old_through(leaf[0], leaf[1])
                result = leaf_net == old_net and (leaf_inverted != old_inverted) == new_inverted
        elif old_driver is not None and self.kind(self.netlist.masters[old_driver[0]]) == "gate" and \
                self.kind(self.synthesis.masters[driver[0]]) == "gate":
            old_master = self.netlist.masters[old_driver[0]]
            new_master = self.synthesis.masters[driver[0]]
            old_pins = self.library.cells[old_master]["inputs"]
            new_pins = self.library.cells[new_master]["inputs"]
            old_connections = self.netlist.instances[old_driver[0]]
            new_connections = self.synthesis.instances[driver[0]]
            for permutation in self.mappings(old_master, new_master, flip):
                if all(self.same(old_connections.get(old_pins[permutation[i]], "1'b0"), False,
                                 new_connections.get(pin, "1'b0"), False) for i, pin in enumerate(new_pins)):
                    result = True
                    break
            if not result:
                result = self.same_cut(old_net, new_net, flip)
        self.proved[key] = result
        return result

    def cone(self, netlist, net, depth, through):
        """The gates of a cone up to a depth, and its frontier nets, for an exhaustive comparison."""
        gates = []
        frontier = []
        seen = set()
        level = [net]
        for step in range(depth + 1):
            following = []
            for current in level:
                if current in seen:
                    continue
                seen.add(current)
                while current in netlist.aliases:
                    current = netlist.aliases[current]
                driver = netlist.driver.get(current)
                if step == depth or constant(current) is not None or driver is None or \
                        self.kind(netlist.masters[driver[0]]) is None:
                    frontier.append(current)
                    continue
                gates.append(driver[0])
                cell = self.library.cells[netlist.masters[driver[0]]]
                following.extend(netlist.instances[driver[0]].get(p, "1'b0") for p in cell["inputs"])
            level = following
        frontier = list(dict.fromkeys(frontier))
        return gates, frontier

    def evaluate(self, netlist, net, values, zero, one):
        memo = dict(values)

        def value(current):
            while current not in memo and current in netlist.aliases:
                current = netlist.aliases[current]
            if current in memo:
                return memo[current]
            bit = constant(current)
            if bit is not None:
                return one if bit else zero
            instance, _ = netlist.driver[current]
            cell = self.library.cells[netlist.masters[instance]]
            connections = netlist.instances[instance]
            inputs = tuple(value(connections.get(p, "1'b0")) for p in cell["inputs"])
            output = next(p for p in cell["outputs"] if connections.get(p) == current)
            memo[current] = cell["code"][output](inputs, zero, one)
            return memo[current]
        return value(net)

    def same_cut(self, old_net, new_net, flip, limit=10):
        """Proved on every input combination: the cones of the two nets up to a depth, over frontiers
        whose synthesis nets are each proved equal to a laid-out frontier net."""
        for depth in (2, 3):
            old_gates, old_frontier = self.cone(self.netlist, old_net, depth, True)
            new_gates, new_frontier = self.cone(self.synthesis, new_net, depth, True)
            if len(old_frontier) > limit or not old_gates or not new_gates:
                continue
            pairing = {}
            for net in new_frontier:
                found = None
                bit = constant(net)
                if bit is not None:
                    found = (net, False)
                else:
                    value = self.new_value(net)
                    for candidate in old_frontier:
                        if constant(candidate) is not None:
                            continue
                        old = self.old_value(candidate)
                        for inverted in (False, True):
                            if ((~old if inverted else old) == value).all() and \
                                    self.same(candidate, inverted, net, False):
                                found = (candidate, inverted)
                                break
                        if found:
                            break
                if found is None:
                    break
                pairing[net] = found
            else:
                count = len(old_frontier)
                columns, mask = self.patterns(count)
                zero = np.zeros(len(mask), np.uint64)
                one = ~zero
                old_values = {net: columns[i] for i, net in enumerate(old_frontier)}
                new_values = {}
                for net, (candidate, inverted) in pairing.items():
                    if constant(candidate) is not None:
                        new_values[net] = one if constant(candidate) else zero
                    else:
                        new_values[net] = ~old_values[candidate] if inverted else old_values[candidate]
                old_table = self.evaluate(self.netlist, old_net, old_values, zero, one) & mask
                new_table = self.evaluate(self.synthesis, new_net, new_values, zero, one) & mask
                if flip:
                    new_table = ~new_table & mask
                if (old_table == new_table).all():
                    self.stats["nets proved on their cones' truth tables"] += 1
                    return True
        return False

    def reusable(self, net):
        """A laid-out net of unchanged function proved equal to a synthesis net, or None."""
        value = self.new_value(net)
        for inverted, key in ((False, value.tobytes()), (True, (~value).tobytes())):
            for candidate in self.patcher.index.get(key, [])[:8]:
                if candidate not in self.patcher.tainted and self.same(candidate, inverted, net, False):
                    return (candidate, inverted)
        return None

    def run(self, targets):
        netlist = self.netlist
        library = self.library
        requirement = self.requirement
        requirement.update(targets)
        special = set(netlist.outputs) | set(netlist.aliases.values())
        rectified = self.patcher.tainted
        for instance in reversed(self.patcher.simulation.order):
            master = netlist.masters[instance]
            cell = library.cells[master]
            connections = netlist.instances[instance]
            outputs = [net for pin, net in connections.items() if netlist.is_output(instance, pin)]
            if len(outputs) != 1 or outputs[0] in special:
                continue
            net = outputs[0]
            loads = netlist.loads.get(net, [])
            if not loads:
                continue
            asked = [requirement.get(load) for load in loads]
            if any(literal is None for literal in asked):
                continue
            first = asked[0]
            value = self.target_value(first)
            if any(literal != first and (self.target_value(literal) != value).any() for literal in asked[1:]):
                self.stats["nets asked for different values"] += 1
                continue
            if self.same(net, False, first[0], first[1]):
                self.state[net] = "kept"
                self.stats["nets proved to have the asked function"] += 1
                continue
            kind = self.kind(master)
            if kind in ("buffer", "inverter"):
                source, inverted = first
                requirement[(instance, cell["inputs"][0])] = (source, inverted if kind == "buffer" else not inverted)
                self.state[net] = "through"
                rectified.add(net)
                self.stats["laid-out buffers and inverters kept"] += 1
                continue
            source, inverted = self.strip(first)
            driver = self.synthesis.driver.get(source)
            new_master = self.synthesis.masters[driver[0]] if driver else None
            if kind == "gate" and new_master is not None and self.kind(new_master) == "gate":
                permutations = self.mappings(master, new_master, inverted)
                if permutations:
                    new_cell = library.cells[new_master]
                    new_connections = self.synthesis.instances[driver[0]]

                    def score(permutation):
                        total = 0
                        for position, pin in enumerate(new_cell["inputs"]):
                            old_net = connections.get(cell["inputs"][permutation[position]])
                            new_net = new_connections.get(pin)
                            if old_net is not None and new_net is not None and \
                                    (self.old_value(old_net) == self.new_value(new_net)).all():
                                total += 1
                        return total
                    best = max(permutations, key=score)
                    for position, pin in enumerate(new_cell["inputs"]):
                        requirement[(instance, cell["inputs"][best[position]])] = (new_connections[pin], False)
                    self.state[net] = "matched"
                    rectified.add(net)
                    self.stats["laid-out gates kept with new inputs"] += 1
                    continue
            self.state[net] = "replaced"
            self.stats["laid-out nets replaced"] += 1
        # every asked input that its net does not serve takes a net of the asked value
        self.cones.reuse = True
        moved = {}
        for (instance, pin), literal in sorted(requirement.items()):
            net = netlist.instances[instance].get(pin)
            if self.state.get(net) in ("kept", "through", "matched"):
                continue
            if net is not None and net not in rectified and self.same(net, False, literal[0], literal[1]):
                self.stats["inputs proved to have the asked function"] += 1
                continue
            source, inverted = literal
            built = self.cones.literal(source)
            new_net = self.cones.net((built[0], built[1] != inverted))
            if new_net != net:
                moved[(instance, pin)] = new_net
        self.cones.finish_registers()
        self.cones.reuse = False
        for (instance, pin), new_net in moved.items():
            self.patcher.rewired[(instance, pin)] = new_net
            netlist.instances[instance][pin] = new_net
        self.stats["inputs moved to another net"] = len(moved)
        self.stats["synthesis nets served by laid-out nets"] = self.cones.reused
        return moved

    def values_on(self, after):
        """Values of the patched synthesis's nets on another simulation of the patched netlist, whose
        registers, ports and macro outputs are the sources."""
        synthesis = self.synthesis
        library = self.library
        memo = {}
        zero, one = after.zero, after.one

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                bit = constant(current)
                if bit is not None:
                    memo[current] = one if bit else zero
                    stack.pop()
                    continue
                alias = synthesis.aliases.get(current)
                if alias is not None:
                    if alias not in memo:
                        stack.append(alias)
                        continue
                    memo[current] = memo[alias]
                    stack.pop()
                    continue
                if current in synthesis.inputs:
                    memo[current] = after.net_value(current)
                    stack.pop()
                    continue
                instance, pin = synthesis.driver[current]
                master = synthesis.masters[instance]
                if not library.is_logic(master):
                    leaf_net, inverted = self.cones.leaf(current, instance, pin)
                    found = after.net_value(leaf_net)
                    memo[current] = ~found if inverted else found
                    stack.pop()
                    continue
                cell = library.cells[master]
                connections = synthesis.instances[instance]
                needed = [connections[p] for p in cell["inputs"] if p in connections and connections[p] not in memo]
                if needed:
                    stack.extend(needed)
                    continue
                values = tuple(memo[connections[p]] if p in connections else zero for p in cell["inputs"])
                for output in cell["outputs"]:
                    if output in connections:
                        memo[connections[output]] = cell["code"][output](values, zero, one)
                stack.pop()
            return memo[net]
        return value

    def diagnose(self, after, limit=12, value_of=None):
        """Asked inputs whose value after the patch differs from the asked one, and the first of them: those
        whose gate's own asked inputs all agree."""
        netlist = self.netlist
        wrong = set()
        for (instance, pin), literal in self.requirement.items():
            net = netlist.instances[instance].get(pin)
            value = after.net_value(net) if net is not None else None
            if value_of is None:
                target = self.target_value(literal)
            else:
                target = value_of(literal[0])
                target = ~target if literal[1] else target
            if value is None or (value != target).any():
                wrong.add((instance, pin))
        first = []
        for instance, pin in sorted(wrong):
            driver = netlist.driver.get(netlist.instances[instance].get(pin))
            if driver is None:
                first.append((instance, pin, None))
                continue
            inputs = [(driver[0], p) for p in netlist.instances[driver[0]] if not netlist.is_output(driver[0], p)]
            if not any(key in wrong for key in inputs):
                first.append((instance, pin, driver[0]))
        kinds = collections.Counter()
        for instance, pin, driver in first:
            net = netlist.instances[instance][pin]
            kinds[(self.state.get(net), netlist.masters.get(driver, "-") if driver else "-")] += 1
        print(f"asked inputs apart after the patch: {len(wrong)}, first of them: {len(first)}", flush=True)
        for (state, master), count in kinds.most_common(limit):
            print(f"  {state} {master}: {count}", flush=True)
        for instance, pin, driver in first[:limit]:
            net = netlist.instances[instance][pin]
            literal = self.requirement[(instance, pin)]
            new_driver = self.synthesis.driver.get(self.strip(literal)[0])
            print(f"  {instance}/{pin} net {net} state {self.state.get(net)} driver {driver} "
                  f"{netlist.masters.get(driver)} asks {literal} strip {self.strip(literal)} "
                  f"from {new_driver} {self.synthesis.masters.get(new_driver[0]) if new_driver else None}", flush=True)
        return wrong


def write_netlist(netlist, path, source_path, added, new_nets):
    """The netlist as Verilog, with the patch's cells and nets, for the next patch step."""
    with open(source_path) as handle:
        text = handle.read()
    header_end = text.index(";") + 1
    body = text[header_end:text.rindex("endmodule")]
    declarations = [s for s in body.split(";") if re.match(r"\s*(input|output|inout|wire|assign)\b", s)]

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][\w$]*|\d+'[bB][01]", name) else f"\\{name} "

    def connection(pins):
        groups = collections.OrderedDict()
        for pin, net in pins.items():
            base, _, rest = pin.partition("[")
            if rest:
                groups.setdefault(base, {})[int(rest[:-1])] = net
            else:
                groups[base] = net
        parts = []
        for base, net in groups.items():
            if isinstance(net, dict):
                bits = ", ".join(escaped(net[b]) for b in sorted(net, reverse=True))
                parts.append(f".{base}({{{bits}}})")
            else:
                parts.append(f".{base}({escaped(net)})")
        return ", ".join(parts)

    with open(path, "w") as handle:
        handle.write(text[:header_end] + "\n")
        for statement in declarations:
            handle.write(statement.strip() + ";\n")
        for net in new_nets:
            handle.write(f"  wire {escaped(net)};\n")
        for name, connections in netlist.instances.items():
            handle.write(f"  {netlist.masters[name]} {escaped(name)} ({connection(connections)});\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("frozen_reference")
    parser.add_argument("patched_reference")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--scope", default=r"\.u_heap\.|^u_select\.|\.u_shard\.(promotion_blocked|u_rmw\.(promote|take_tokens|key_valid))$",
                        help="named wires that may be frontiers")
    parser.add_argument("--keep", default=r"^spare_|^scan_|^FILLER|^TAP")
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--seeds", type=int, nargs="+", default=[7, 17, 19])
    parser.add_argument("--synthesis", help="the patched synthesis, for the names of new registers")
    parser.add_argument("--residual-seeds", type=int, nargs="*", default=[23, 29, 43, 47, 53, 59, 61, 67, 71, 73, 79, 83, 89, 97, 101, 103, 107],
                        help="further seeds on which inputs that still differ are looked for")
    parser.add_argument("--rebuild", help="register and macro inputs to rebuild exactly, one name a line")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--exact", default=r"\.g_flops\.count_q\[\d+\]\[0\]$",
                        help="inputs reached by the change that are always built from the patched source alone")
    parser.add_argument("--rare", type=int, default=Patcher.RARE,
                        help="a value with fewer ones or zeros than this over the words is built exactly")
    parser.add_argument("--check-seeds", type=int, nargs="+", default=[31, 37, 41, 109, 113, 127],
                        help="seeds of the last check alone, none of which chose what was rebuilt")
    parser.add_argument("--changed", default=r"u_step\.(right_before_left|left_before_carried|right_before_carried|"
                        r"carried_before_node)$|^u_select\.(later|winner)|\.u_shard\.promotion_blocked$",
                        help="named wires that the change redefines")
    parser.add_argument("--cones", choices=("source", "synthesis"), default="source",
                        help="what an exact rebuild copies: the patched source's cells or the patched synthesis")
    parser.add_argument("--whole", action="store_true",
                        help="every input that the change reaches is copied from the patched synthesis, with no frontiers")
    parser.add_argument("--seed-by-values", action="store_true",
                        help="also take every named signal whose value differs between the sources as changed")
    parser.add_argument("--changed-only", action="store_true",
                        help="with --whole, copy only the inputs that differ from the patched source on a search seed")
    parser.add_argument("--decision-words", type=int, default=0,
                        help="words of each decision seed (default: --words)")
    parser.add_argument("--decision-seeds", type=int, nargs="*", default=[],
                        help="seeds whose words together choose what is reused (default: the first seed alone)")
    parser.add_argument("--rectify", action="store_true",
                        help="with --whole, keep every laid-out gate that can compute the asked function (Rectifier)")
    parser.add_argument("--remove-dead", action="store_true",
                        help="laid-out logic left without loads is removed")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.libs)
    frozen = Netlist(arguments.frozen, library)
    old_reference = Reference(arguments.frozen_reference, library, "nosaxa_iba")
    new_reference = Reference(arguments.patched_reference, library, "nosaxa_iba")
    held = {("port", port): 0 for port in arguments.hold}
    keep = re.compile(arguments.keep)

    registers = {}
    for name in frozen.instances:
        cell = library.cells.get(frozen.masters[name])
        if cell is not None and cell["sequential"] and "$" in name:
            registers[name.split("$")[0]] = name

    # a register's output may carry several names in a reference (a port of its module, a wire of its
    # parent); the one that names the laid-out or the synthesized register stands for all of them
    synthesis_registers = set()
    if arguments.synthesis:
        with open(arguments.synthesis) as handle:
            for match in re.finditer(r"\\(\S+?)\$_\w+_? ", handle.read()):
                synthesis_registers.add(match.group(1))
    preferred_name = {}
    for reference in (old_reference, new_reference):
        names_of_bit = collections.defaultdict(list)
        for name, bit in reference.named_bit.items():
            names_of_bit[bit].append(name)
        for names in names_of_bit.values():
            chosen = next((n for n in names if n in registers), None) or \
                next((n for n in names if n in synthesis_registers), None) or names[0]
            for name in names:
                if name not in preferred_name or chosen in registers:
                    preferred_name[name] = chosen

    def sources(simulation):
        def source(kind, key):
            if kind == "port":
                return simulation.value.get(key, simulation.zero)
            if kind == "register":
                key = preferred_name.get(key, key)
                instance = registers.get(key)
                if instance is None:
                    return simulation.source((key, "Q"))
                connections = frozen.instances[instance]
                if "QN" in connections:
                    return ~simulation.input_value(connections["QN"])
                return simulation.input_value(connections["Q"])
            instance, pin = key
            if instance in frozen.instances and pin in frozen.instances[instance]:
                return simulation.input_value(frozen.instances[instance][pin])
            return simulation.source(key)
        return source

    simulation = Simulation(frozen, arguments.decision_words or arguments.words, held=held,
                            seed=arguments.decision_seeds or arguments.seeds[0])
    old_values = Evaluation(old_reference, simulation.words, sources(simulation))
    new_values = Evaluation(new_reference, simulation.words, sources(simulation))
    patcher = Patcher(frozen, new_reference, old_reference, library, simulation, old_values, new_values,
                      registers, keep)
    patcher.RARE = arguments.rare
    patcher.bit_name = {bit: preferred_name.get(name, name) for bit, name in patcher.bit_name.items()}
    if arguments.synthesis:
        for name in Netlist(arguments.synthesis, library).instances:
            if "$" in name:
                patcher.register_names[name.split("$")[0]] = name

    cones = None
    if arguments.cones == "synthesis" or arguments.whole:
        if not arguments.synthesis:
            raise RuntimeError("--cones synthesis and --whole need --synthesis")
        cones = SynthesisCones(patcher, Netlist(arguments.synthesis, library), held)

    # endpoints: register inputs by register name, macro inputs by instance and pin
    def register_inputs(reference):
        inputs = {}
        # a register's own name comes first among the names of its output, as in the evaluation
        names = {}
        for name, bit in reference.named_bit.items():
            names.setdefault(bit, preferred_name.get(name, name))
        for name, cell in reference.cells.items():
            if cell["type"] in SEQUENTIAL_TYPES:
                for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                    if q in names:
                        inputs[names[q]] = d
            elif not cell["type"].startswith("$") and not library.is_logic(cell["type"]):
                if library.cells.get(cell["type"], {}).get("clocks") is None:
                    continue
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] != "input" or pin in library.cells[cell["type"]]["clocks"]:
                        continue
                    for position, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{position}]"
                        inputs[f"{name}/{label}"] = bit
        return inputs

    def locate(name):
        if "/" in name:
            instance, pin = name.split("/", 1)
            if instance in frozen.instances and pin in frozen.instances[instance]:
                return instance, pin
            return None
        instance = registers.get(name)
        if instance is None or "D" not in frozen.instances[instance]:
            return None
        return instance, "D"

    inputs_of = {id(old_reference): register_inputs(old_reference), id(new_reference): register_inputs(new_reference)}

    def merge():
        for name, (master, connections) in patcher.builder.added.items():
            frozen.instances[name] = connections
            frozen.masters[name] = master
            if "$" in name:
                registers[name.split("$")[0]] = name
        frozen.index()

    # register inputs that differ from a reference on one seed; those where the frozen netlist already
    # differs from the frozen source (registers named apart from their source, such as the port registers)
    # are the evaluation's, not the patch's, and are left out
    def differing(seed, reference, values=None):
        check = Simulation(frozen, arguments.words, held=held, seed=seed)
        evaluation = Evaluation(reference, arguments.words, sources(check))
        found = []
        for name, d in inputs_of[id(reference)].items():
            place = locate(name)
            if place is None:
                continue
            if (check.input_value(frozen.instances[place[0]][place[1]]) != evaluation.bit(d)).any():
                found.append(name)
        return found

    def differing_on(seeds, reference):
        if arguments.jobs <= 1 or len(seeds) <= 1:
            return [differing(seed, reference) for seed in seeds]
        WORK["differing"] = lambda seed: differing(seed, reference)
        with multiprocessing.get_context("fork").Pool(min(arguments.jobs, len(seeds))) as pool:
            return pool.map(differing_worker, seeds)

    search_seeds = arguments.seeds + arguments.residual_seeds
    every_seed = search_seeds + arguments.check_seeds
    baseline = dict(zip(every_seed, (set(found) for found in differing_on(every_seed, old_reference))))
    print(f"register and macro inputs apart before the patch: {len(baseline[arguments.seeds[0]])}", flush=True)

    # frontiers in the order of evaluation, so that an earlier one covers the nets after it
    scope = re.compile(arguments.scope)
    rank = {}
    for position, bit in enumerate(new_values.value):
        rank.setdefault(bit, position)
    named = sorted((rank.get(bit, 0), name) for name, bit in new_reference.named_bit.items()
                   if scope.search(name) and not isinstance(bit, str))
    frontiers = []
    for _, name in (named if not arguments.whole else []):
        old_bit = old_reference.named_bit.get(name)
        if old_bit is None or isinstance(old_bit, str):
            continue
        old = old_values.bit(old_bit)
        new = new_values.bit(new_reference.named_bit[name])
        if (old == new).all() or not old.any() or not (~old).any():
            continue
        origins = [(net, inverted) for inverted, key in ((False, old.tobytes()), (True, (~old).tobytes()))
                   for net in patcher.index.get(key, []) if net not in patcher.tainted and net in frozen.driver]
        if not origins:
            continue
        nets = {net for net, _ in origins}
        roots = []
        for net, inverted in origins:
            driver = frozen.driver.get(net)
            if driver is None or not library.is_logic(frozen.masters[driver[0]]):
                continue
            inputs = [n for p, n in frozen.instances[driver[0]].items() if not frozen.is_output(driver[0], p)]
            if not any(n in nets for n in inputs):
                roots.append((net, inverted))
        if not roots:
            continue
        patcher.tainted |= patcher.fanout([net for net, _ in roots]) - {net for net, _ in roots}
        before = len(patcher.builder.added)
        literal = patcher.realize(new_reference.named_bit[name])
        if arguments.verbose:
            print(f"frontier {name}: {len(roots)} roots, {len(patcher.builder.added) - before} cells", flush=True)
        for net, inverted in roots:
            patcher.move_loads(net, patcher.builder.invert(literal) if inverted else literal)
        frontiers.append((name, len(roots)))
    # registers that the changed compares reach in the patched source; one whose frozen input lies
    # outside the fanout of every moved net still computes the old function, so it is rebuilt whatever
    # the random words show
    compare = re.compile(arguments.changed)
    reached = set(new_reference.named_bit[name] for name in new_reference.named_bit if compare.search(name))
    if arguments.seed_by_values:
        # every named signal whose value the change alters on the words, or that only the patched source has
        for name, bit in new_reference.named_bit.items():
            if isinstance(bit, str):
                continue
            if bit not in new_values.value:
                continue
            old_bit = old_reference.named_bit.get(name)
            if old_bit is None or isinstance(old_bit, str) or old_bit not in old_values.value or \
                    (old_values.bit(old_bit) != new_values.bit(bit)).any():
                reached.add(bit)
    loads = collections.defaultdict(list)
    for cell in new_reference.cells.values():
        if cell["type"] in SEQUENTIAL_TYPES:
            continue
        outputs = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "output" for b in bits]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for bit in bits:
                    loads[bit].extend(outputs)
    stack = list(reached)
    while stack:
        bit = stack.pop()
        for other in loads.get(bit, []):
            if not isinstance(other, str) and other not in reached:
                reached.add(other)
                stack.append(other)
    endpoints = sorted(name for name, d in inputs_of[id(new_reference)].items() if d in reached)
    untouched = [name for name in endpoints if locate(name) is not None
                 and frozen.instances[locate(name)[0]][locate(name)[1]] not in patcher.tainted
                 and locate(name) not in patcher.rewired]
    print(f"{len(endpoints)} register and macro inputs reached by the changed compares, {len(untouched)} with an untouched input",
          flush=True)
    mismatched = []

    def copied(name):
        if "/" in name:
            net = cones.macro_input(*name.split("/", 1))
        else:
            net = cones.register_data(name)
        literal = cones.literal(net)
        cones.finish_registers()
        expected = new_values.bit(inputs_of[id(new_reference)][name])
        if (patcher.builder.value(literal) != expected).any():
            mismatched.append(name)
        return literal

    def as_net(literal):
        return cones.net(literal) if cones is not None else patcher.builder.positive(literal)

    def exact(name):
        if cones is not None:
            return copied(name)
        return patcher.realize_exact(inputs_of[id(new_reference)][name])

    rebuilt = []
    rectifier = None
    if arguments.rectify:
        if not arguments.whole:
            raise RuntimeError("--rectify needs --whole")
        rectifier = Rectifier(patcher, cones)
        targets = {}
        for name in endpoints:
            place = locate(name)
            if place is None:
                continue
            net = cones.macro_input(*name.split("/", 1)) if "/" in name else cones.register_data(name)
            targets[place] = (net, False)
        moved = rectifier.run(targets)
        rebuilt = [name for name in endpoints if locate(name) in moved]
        for key, count in rectifier.stats.items():
            print(f"{key}: {count}", flush=True)
        print(f"{len(patcher.builder.added)} new cells after the rectification", flush=True)
        if arguments.verbose:
            merge()
            rectifier.diagnose(Simulation(frozen, arguments.decision_words or arguments.words, held=held,
                                          seed=arguments.decision_seeds or arguments.seeds[0]))
            for seed in arguments.check_seeds[:2]:
                after = Simulation(frozen, arguments.words, held=held, seed=seed)
                print(f"on check seed {seed}:", flush=True)
                rectifier.diagnose(after, value_of=rectifier.values_on(after))
    elif arguments.whole:
        untouched = [name for name in endpoints if locate(name) is not None]
        if arguments.changed_only:
            # only inputs whose function the change alters on some search seed; the others keep their logic
            changed_inputs = set()
            for seed, found in zip(search_seeds, differing_on(search_seeds, new_reference)):
                changed_inputs |= {name for name in found if name not in baseline[seed]}
            untouched = [name for name in untouched if name in changed_inputs]
            print(f"{len(untouched)} reached inputs change on the search seeds", flush=True)
    for name in (untouched if rectifier is None else []):
        instance, pin = locate(name)
        net = as_net(exact(name))
        if net != frozen.instances[instance][pin]:
            patcher.rewired[(instance, pin)] = net
            frozen.instances[instance][pin] = net
            rebuilt.append(name)
    patcher.finish_registers()

    # inputs named in the rebuild list are built again from the patched source alone, and so are inputs
    # that still differ on a search seed
    def rebuild_exactly(names, exact_build=True):
        for name in sorted(names):
            place = locate(name)
            if place is None:
                raise RuntimeError(f"no register or macro input {name} in the laid-out netlist")
            instance, pin = place
            if exact_build:
                literal = exact(name)
            else:
                literal = patcher.realize(inputs_of[id(new_reference)][name])
            net = as_net(literal)
            patcher.rewired[(instance, pin)] = net
            frozen.instances[instance][pin] = net
            rebuilt.append(name)
        patcher.finish_registers()

    if arguments.rebuild:
        with open(arguments.rebuild) as handle:
            listed = [line.split("#")[0].strip() for line in handle]
        listed = [name for name in listed if name]
        unknown = [name for name in listed if name not in inputs_of[id(new_reference)]]
        if unknown:
            raise RuntimeError(f"rebuild list names {len(unknown)} inputs the patched source lacks, e.g. {unknown[0]}")
        rebuild_exactly(listed)
        print(f"{len(listed)} listed register and macro inputs rebuilt exactly", flush=True)

    # the child counts' write decode in the laid-out netlist leans on the old compare's relation to its
    # operands, so a count moved to the new compare can be wrong on a few rare words: they are built anew
    forced = re.compile(arguments.exact)
    forced_names = [name for name in endpoints if forced.search(name) and locate(name) is not None
                    and rectifier is None]
    rebuild_exactly(forced_names)
    print(f"{len(forced_names)} reached inputs matching {arguments.exact} rebuilt exactly, "
          f"{len(patcher.builder.added)} new cells", flush=True)

    for _ in range(6):
        merge()
        residual = set()
        for seed, found in zip(search_seeds, differing_on(search_seeds, new_reference)):
            residual |= {name for name in found if name not in baseline[seed]}
        if not residual:
            break
        # a first rebuild may reuse laid-out nets; an input that differs again is built from the source alone
        again = residual & set(rebuilt)
        rebuild_exactly(residual - again, exact_build=cones is not None)
        rebuild_exactly(again)
        print(f"{len(residual)} register and macro inputs rebuilt, {len(again)} of them exactly, "
              f"{len(patcher.builder.added)} new cells", flush=True)
    print(f"{len(patcher.new_registers) + (cones.registers_added if cones else 0)} new registers", flush=True)
    if cones is not None:
        print(f"{cones.copies} cells copied from the patched synthesis, {len(mismatched)} copied inputs "
              f"apart from the patched source on the first seed", flush=True)

    # laid-out logic that the patch leaves without loads goes, and so does the logic that only fed it
    removed = []
    if arguments.remove_dead:
        merge()
        outputs = set(frozen.outputs)
        dead = set()
        changed_any = True
        while changed_any:
            changed_any = False
            for name, connections in frozen.instances.items():
                if name in dead or name in patcher.builder.added or keep.search(name):
                    continue
                if not library.is_logic(frozen.masters[name]):
                    continue
                driven = [net for pin, net in connections.items() if frozen.is_output(name, pin)]
                if not driven:
                    continue
                if any(net in outputs or any(load not in dead for load, _ in frozen.loads.get(net, []))
                       for net in driven):
                    continue
                dead.add(name)
                changed_any = True
        removed = sorted(dead)
        print(f"{len(removed)} laid-out cells left without loads are removed", flush=True)
    print(f"{len(frontiers)} frontiers, {len(patcher.builder.added)} new cells, {len(patcher.rewired)} pins moved",
          flush=True)

    # the patched netlist against the patched source, on every seed
    merge()
    differing_groups = collections.Counter()
    examples = {}
    for seed, found in zip(arguments.check_seeds, differing_on(arguments.check_seeds, new_reference)):
        for name in found:
            if name in baseline[seed]:
                continue
            group = re.sub(r"\[\d+\]", "[]", name)
            differing_groups[group] += 1
            examples.setdefault(group, name)
    differing = differing_groups
    report = [f"frontiers {len(frontiers)}", f"cells added {len(patcher.builder.added)}",
              f"laid-out gates kept with new inputs {rectifier.stats['laid-out gates kept with new inputs'] if rectifier else 0}",
              f"laid-out buffers and inverters kept {rectifier.stats['laid-out buffers and inverters kept'] if rectifier else 0}",
              f"cells removed {len(removed)}",
              f"pins moved {len(patcher.rewired)}",
              "added masters " + " ".join(f"{m}:{c}" for m, c in
                                          collections.Counter(m for m, _ in patcher.builder.added.values()).most_common()),
              f"register and macro inputs rebuilt {len(rebuilt)}", f"new registers {len(patcher.new_registers) + (cones.registers_added if cones else 0)}",
              f"register and macro inputs still differing {sum(differing.values())} (over {len(arguments.check_seeds)} seeds)"]
    report += [f"  {group} {count} e.g. {examples[group]}" for group, count in differing.most_common()]
    report.append("frontiers")
    report += [f"  {name} {roots}" for name, roots in frontiers]
    report.append("changed registers")
    report += [f"  {locate(name)[0]} {locate(name)[1]}" for name in endpoints if locate(name) is not None]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:report.index("frontiers")]))

    with open(arguments.patch, "w") as handle:
        for net in patcher.builder.new_nets:
            handle.write(f"net {net}\n")
        for name, (master, _) in patcher.builder.added.items():
            handle.write(f"add {name} {master}\n")
        for name, (master, connections) in patcher.builder.added.items():
            for pin, net in connections.items():
                handle.write(f"connect {name} {pin} {net}\n")
        for (instance, pin), net in patcher.rewired.items():
            handle.write(f"rewire {instance} {pin} {net}\n")
        for name in removed:
            handle.write(f"remove {name}\n")
    write_netlist(frozen, arguments.netlist, arguments.frozen, patcher.builder.added, patcher.builder.new_nets)
    if differing:
        print(f"eco_compares: {sum(differing.values())} register and macro inputs still differ from the patched source")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
