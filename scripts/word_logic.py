"""Word-level reference netlists (Yosys JSON cells such as $add, $mux and $dff) evaluated bit-parallel, from
the same source words as a gate-level netlist of netlist_logic, so that named wires of the source can be
compared with the nets of a laid-out netlist."""

import json
import re

import numpy as np

SEQUENTIAL_TYPES = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$aldff"}


def as_int(text):
    return int(text, 2) if isinstance(text, str) else int(text)


class Reference:
    """One flat module of a reference JSON: cells, named wires and sources."""

    def __init__(self, path, library, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.library = library
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, entry in module["netnames"].items():
            self.names[name] = entry["bits"]
        # bit ids of each named bit, "name[i]" for buses and "name" for single bits
        self.named_bit = {}
        for name, bits in self.names.items():
            if len(bits) == 1:
                self.named_bit.setdefault(name, bits[0])
            else:
                for index, bit in enumerate(bits):
                    self.named_bit.setdefault(f"{name}[{index}]", bit)

    def registers(self):
        """Every register output bit as (name of the bit, bit id, clock bit)."""
        for name, cell in self.cells.items():
            if cell["type"] in SEQUENTIAL_TYPES:
                for bit in cell["connections"]["Q"]:
                    yield bit, cell

    def boxes(self):
        for name, cell in self.cells.items():
            if not cell["type"].startswith("$") and not self.library.is_logic(cell["type"]):
                yield name, cell


class Evaluation:
    """Values of every bit of a reference from given source words. source(kind, name) returns the words of
    a port bit, a register bit (by its named bit) or a box output (instance, pin[i])."""

    def __init__(self, reference, words, source):
        self.reference = reference
        self.words = words
        self.zero = np.zeros(words, dtype=np.uint64)
        self.one = ~self.zero
        self.value = {}
        self.unknown_sources = []
        self.run(source)

    def bit(self, bit):
        if isinstance(bit, str):
            return self.one if bit == "1" else self.zero
        return self.value[bit]

    def run(self, source):
        reference = self.reference
        bit_name = {}
        for name, bits in reference.names.items():
            for index, bit in enumerate(bits):
                bit_name.setdefault(bit, name if len(bits) == 1 else f"{name}[{index}]")
        for port, entry in reference.ports.items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    label = port if len(entry["bits"]) == 1 else f"{port}[{index}]"
                    self.value[bit] = source("port", label)
        logic = []
        for name, cell in reference.cells.items():
            kind = cell["type"]
            if kind in SEQUENTIAL_TYPES:
                for bit in cell["connections"]["Q"]:
                    self.value[bit] = source("register", bit_name.get(bit))
            elif kind.startswith("$") or reference.library.is_logic(kind):
                logic.append(name)
            else:
                directions = cell["port_directions"]
                for pin, bits in cell["connections"].items():
                    if directions[pin] == "output":
                        for index, bit in enumerate(bits):
                            label = pin if len(bits) == 1 else f"{pin}[{index}]"
                            self.value[bit] = source("box", (name, label))
        waiting = {}
        pending = {}
        ready = []
        for name in logic:
            cell = reference.cells[name]
            count = 0
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for bit in bits:
                    if not isinstance(bit, str) and bit not in self.value:
                        count += 1
                        waiting.setdefault(bit, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            cell = reference.cells[name]
            outputs = self.evaluate(cell)
            for pin, values in outputs.items():
                for bit, value in zip(cell["connections"][pin], values):
                    if isinstance(bit, str):
                        continue
                    self.value[bit] = value
                    for load in waiting.pop(bit, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        self.unevaluated = [name for name in logic if pending[name] > 0]

    # operands extended to a width, signed only where both are
    def operand(self, cell, pin, width, signed):
        bits = [self.bit(b) for b in cell["connections"][pin]]
        fill = bits[-1] if signed and bits else self.zero
        return (bits + [fill] * width)[:width]

    def evaluate(self, cell):
        kind = cell["type"]
        parameters = {k: as_int(v) if k.endswith(("WIDTH", "SIGNED", "POLARITY")) else v
                      for k, v in cell.get("parameters", {}).items()}
        zero, one = self.zero, self.one
        if not kind.startswith("$"):
            library_cell = self.reference.library.cells[kind]
            inputs = tuple(self.bit(cell["connections"][p][0]) for p in library_cell["inputs"])
            return {pin: [code(inputs, zero, one)] for pin, code in library_cell["code"].items()}
        width = parameters.get("Y_WIDTH", parameters.get("WIDTH"))
        signed = bool(parameters.get("A_SIGNED")) and bool(parameters.get("B_SIGNED", parameters.get("A_SIGNED")))
        if kind == "$not":
            a = self.operand(cell, "A", width, bool(parameters["A_SIGNED"]))
            return {"Y": [~x for x in a]}
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a = self.operand(cell, "A", width, signed)
            b = self.operand(cell, "B", width, signed)
            operation = {"$and": lambda x, y: x & y, "$or": lambda x, y: x | y,
                         "$xor": lambda x, y: x ^ y, "$xnor": lambda x, y: ~(x ^ y)}[kind]
            return {"Y": [operation(x, y) for x, y in zip(a, b)]}
        if kind == "$mux":
            select = self.bit(cell["connections"]["S"][0])
            a = [self.bit(b) for b in cell["connections"]["A"]]
            b = [self.bit(b) for b in cell["connections"]["B"]]
            return {"Y": [(y & select) | (x & ~select) for x, y in zip(a, b)]}
        if kind == "$pmux":
            a = [self.bit(b) for b in cell["connections"]["A"]]
            b = [self.bit(b) for b in cell["connections"]["B"]]
            selects = [self.bit(b) for b in cell["connections"]["S"]]
            none = one
            for s in selects:
                none = none & ~s
            result = [x & none for x in a]
            for index, s in enumerate(selects):
                part = b[index * width:(index + 1) * width]
                result = [r | (p & s) for r, p in zip(result, part)]
            return {"Y": result}
        if kind in ("$reduce_or", "$reduce_and", "$reduce_xor", "$reduce_bool", "$logic_not"):
            bits = [self.bit(b) for b in cell["connections"]["A"]]
            value = zero if kind != "$reduce_and" else one
            for x in bits:
                value = (value & x) if kind == "$reduce_and" else (value ^ x) if kind == "$reduce_xor" else (value | x)
            if kind == "$logic_not":
                value = ~value
            return {"Y": [value] + [zero] * (width - 1)}
        if kind in ("$eq", "$ne"):
            size = max(parameters["A_WIDTH"], parameters["B_WIDTH"])
            a = self.operand(cell, "A", size, signed)
            b = self.operand(cell, "B", size, signed)
            value = one
            for x, y in zip(a, b):
                value = value & ~(x ^ y)
            if kind == "$ne":
                value = ~value
            return {"Y": [value] + [zero] * (width - 1)}
        if kind in ("$lt", "$le", "$gt", "$ge"):
            size = max(parameters["A_WIDTH"], parameters["B_WIDTH"]) + 1
            a = self.operand(cell, "A", size, signed)
            b = self.operand(cell, "B", size, signed)
            if kind in ("$gt", "$le"):
                a, b = b, a
            difference = self.add(a, [~y for y in b], one)
            value = difference[-1]
            if kind in ("$le", "$ge"):
                value = ~value
            return {"Y": [value] + [zero] * (width - 1)}
        if kind in ("$add", "$sub"):
            a = self.operand(cell, "A", width, signed)
            b = self.operand(cell, "B", width, signed)
            if kind == "$sub":
                return {"Y": self.add(a, [~y for y in b], one)}
            return {"Y": self.add(a, b, zero)}
        if kind == "$mul":
            a = self.operand(cell, "A", width, signed)
            b = self.operand(cell, "B", width, signed)
            total = [zero] * width
            for shift, y in enumerate(b):
                partial = [zero] * shift + [x & y for x in a[:width - shift]]
                total = self.add(total, partial, zero)
            return {"Y": total}
        if kind in ("$shiftx", "$shr", "$shl", "$sshr", "$sshl", "$shift"):
            a = [self.bit(b) for b in cell["connections"]["A"]]
            amount = [self.bit(b) for b in cell["connections"]["B"]]
            if parameters.get("B_SIGNED") and kind in ("$shiftx", "$shift"):
                raise ValueError(f"signed shift amount in {kind}")
            left = kind in ("$shl", "$sshl")
            size = max(len(a), width)
            current = (a + [zero] * size)[:size] if not left else (a + [zero] * width)[:width]
            for stage, s in enumerate(amount):
                step = 1 << stage
                if step >= len(current):
                    current = [x & ~s for x in current]
                    continue
                if left:
                    moved = [zero] * step + current[:-step]
                else:
                    moved = current[step:] + [zero] * step
                current = [(m & s) | (x & ~s) for x, m in zip(current, moved)]
            return {"Y": (current + [zero] * width)[:width]}
        raise ValueError(f"no evaluation for {kind}")

    def add(self, a, b, carry):
        result = []
        for x, y in zip(a, b):
            half = x ^ y
            result.append(half ^ carry)
            carry = (x & y) | (carry & half)
        return result

    def named(self, name):
        """Words of a named bit of the reference."""
        return self.value.get(self.reference.named_bit[name])
