"""Gate-level netlists as logic: cell functions from Liberty, a reader for flat Verilog netlists, and
signatures of every net by bit-parallel simulation from shared random values of the registers and ports."""

import gzip
import hashlib
import re

import numpy as np

SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", re.M)


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Library:
    """Pins, directions and output functions of every cell of the given Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(liberty_text(path))

    def read(self, text):
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = {"inputs": [], "outputs": {}, "clocks": set(), "sequential": bool(SEQUENTIAL.search(body)),
                    "area": 0.0}
            area = re.search(r"^\s*area\s*:\s*([\d.]+)", body, re.M)
            if area:
                cell["area"] = float(area.group(1))
            pins = [(m.start(), m.group(1), m.group(2)) for m in
                    re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body, re.M)]
            for k, (at, kind, pin) in enumerate(pins):
                block = body[at:pins[k + 1][0] if k + 1 < len(pins) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                direction = direction.group(1) if direction else "input"
                if kind == "bus":
                    width = re.search(r"bus_type\s*:\s*\"?(\w+)", block)
                    cell.setdefault("buses", {})[pin] = width.group(1) if width else None
                if direction == "output":
                    function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", block, re.M)
                    cell["outputs"][pin] = function.group(1) if function else None
                elif direction in ("input", "inout"):
                    cell["inputs"].append(pin)
                    if re.search(r"^\s*clock\s*:\s*true", block, re.M):
                        cell["clocks"].add(pin)
            if any(f is None for f in cell["outputs"].values()):
                cell["sequential"] = True
            if not cell["sequential"]:
                cell["code"] = {pin: compile_function(f, cell["inputs"]) for pin, f in cell["outputs"].items()}
            self.cells[name] = cell

    def is_logic(self, master):
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"]


def compile_function(function, inputs):
    """A Liberty function as a Python expression over a tuple of input words."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternatives()
            take()
        elif token == "!":
            value = f"(~{primary()})"
        elif token == "0":
            value = "ZERO"
        elif token == "1":
            value = "ONE"
        else:
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def product():
        value = xor()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {xor()})"
        return value

    def xor():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {product()})"
        return value

    expression = alternatives()
    return eval(f"lambda v, ZERO, ONE: {expression}")


IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


class Netlist:
    """A flat netlist: instances with their pins' nets, ports, and the driver and loads of every net."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.masters = {}
        self.inputs = []
        self.outputs = []
        widths = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if head:
                kind, high, low, names = head.groups()
                for name in re.split(r",\s*", names.strip()):
                    name = clean(name + " ")
                    bits = [name] if high is None else \
                        [f"{name}[{b}]" for b in range(int(high), int(low) - 1, -1)]
                    if high is not None:
                        widths[name] = bits
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[6:].split("=")
                self.aliases[clean(left + " ")] = clean(right + " ")
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, pins = match.groups()
            name = clean(name)
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", pins):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    parts = [clean(p) for p in re.findall(IDENTIFIER, expression[1:-1] + " ")]
                else:
                    part = clean(expression + " ")
                    parts = widths.get(part, [part])
                if len(parts) == 1 and not (master in library.cells and "buses" in library.cells[master]
                                            and pin in library.cells[master]["buses"]):
                    connections[pin] = parts[0]
                else:
                    for bit, net in zip(range(len(parts) - 1, -1, -1), parts):
                        connections[f"{pin}[{bit}]"] = net
            self.instances[name] = connections
            self.masters[name] = master
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, connections in self.instances.items():
            cell = self.library.cells.get(self.masters[name])
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if cell is not None and (pin in cell["outputs"] or base in cell["outputs"]):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, name, pin):
        cell = self.library.cells.get(self.masters[name])
        return cell is not None and (pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"])


def constant(net):
    match = re.match(r"\d+'[bB]([01])$", net)
    return int(match.group(1)) if match else None


class Simulation:
    """Signatures of every net of a netlist from shared random words of its sources. A source is an input
    port, an output of a register, latch, clock gate or macro, named by port or by instance and pin."""

    def __init__(self, netlist, words, seed=7, held=None):
        self.netlist = netlist
        # several seeds give the words of each in turn, so that a value is judged on all of them
        self.seeds = tuple(seed) if isinstance(seed, (list, tuple)) else (seed,)
        self.seed = self.seeds[0]
        self.seed_words = words
        self.words = words * len(self.seeds)
        self.held = held or {}
        self.zero = np.zeros(self.words, dtype=np.uint64)
        self.one = ~self.zero
        self.value = {}
        self.run()

    # A quarter of the words are plain random. In the rest every source of a bus copies a shared value
    # chosen by its bit index modulo 8, with a few bits flipped, so that equal multi-bit fields (keys that
    # tie) occur often enough to tell apart compares that differ only on equal operands. Single-bit
    # sources, mostly valid and enable flags, are 1 in three of four of those patterns.
    FLIP_RATES = (0.02, 0.03, 0.04, 0.05)
    PERIOD = 8

    def random_words(self, key, count):
        digest = hashlib.blake2b(repr((self.seed, key)).encode(), digest_size=8).digest()
        generator = np.random.default_rng(int.from_bytes(digest, "little"))
        return generator, generator.integers(0, 2 ** 63, count, dtype=np.uint64) * np.uint64(2) + \
            generator.integers(0, 2, count, dtype=np.uint64)

    def source(self, key):
        if key in self.held:
            return self.one if self.held[key] else self.zero
        if len(self.seeds) == 1:
            return self.seed_source(key)
        blocks = []
        for seed in self.seeds:
            self.seed = seed
            blocks.append(self.seed_source(key))
        self.seed = self.seeds[0]
        return np.concatenate(blocks)

    def seed_source(self, key):
        plain_words = self.seed_words // 4
        tied_words = self.seed_words - plain_words
        generator, plain = self.random_words(key, plain_words)
        if bit_index(key) is None:
            _, first = self.random_words((key, 1), tied_words)
            _, second = self.random_words((key, 2), tied_words)
            biased = first | second
            # an inverting output shows the flag's complement
            return np.concatenate([plain, ~biased if key[1].endswith("N") else biased])
        _, shared = self.random_words(("shared", bit_index(key) % self.PERIOD), tied_words)
        flips = np.zeros(tied_words, dtype=np.uint64)
        for word in range(tied_words):
            rate = self.FLIP_RATES[word % len(self.FLIP_RATES)]
            bits = np.flatnonzero(generator.random(64) < rate)
            flips[word] = np.uint64(sum(1 << int(b) for b in bits))
        return np.concatenate([plain, shared ^ flips])

    def net_value(self, net):
        known = self.value.get(net)
        if known is not None:
            return known
        bit = constant(net)
        if bit is not None:
            return self.one if bit else self.zero
        alias = self.netlist.aliases.get(net)
        if alias is not None:
            return self.net_value(alias)
        return None

    def run(self):
        netlist = self.netlist
        library = netlist.library
        for port in netlist.inputs:
            self.value[port] = self.source(("port", port))
        logic = []
        for name, connections in netlist.instances.items():
            master = netlist.masters[name]
            if library.is_logic(master):
                logic.append(name)
            else:
                for pin, net in connections.items():
                    if netlist.is_output(name, pin):
                        self.value[net] = self.source((name, pin))
        # gates in order of their inputs
        waiting = {}
        pending = {}
        ready = []
        for name in logic:
            cell = library.cells[netlist.masters[name]]
            count = 0
            for pin in cell["inputs"]:
                net = netlist.instances[name].get(pin)
                if net is not None and self.net_value(net) is None:
                    count += 1
                    waiting.setdefault(net, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            cell = library.cells[netlist.masters[name]]
            connections = netlist.instances[name]
            values = tuple(self.input_value(connections.get(pin)) for pin in cell["inputs"])
            for pin, code in cell["code"].items():
                net = connections.get(pin)
                if net is None:
                    continue
                self.value[net] = code(values, self.zero, self.one)
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        self.unsorted = [name for name in logic if pending[name] > 0]

    def order_nets(self):
        for name in self.order:
            connections = self.netlist.instances[name]
            for pin in self.netlist.library.cells[self.netlist.masters[name]]["outputs"]:
                if pin in connections:
                    yield connections[pin]

    def input_value(self, net):
        if net is None:
            return self.zero
        value = self.net_value(net)
        return self.zero if value is None else value


def bit_index(key):
    name, pin = key
    for text in (pin, name.split("$")[0].split(".")[-1]):
        found = re.findall(r"\[(\d+)\]", text)
        if found:
            return int(found[-1])
    return None


def signature(value):
    return value.tobytes()
