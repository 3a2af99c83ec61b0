#!/usr/bin/env python3
import os
import random
import re
import subprocess
import sys
import tempfile
import threading
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
STORAGE = re.compile(r"__(e?df[a-z]+|dl[rx][a-z]+|s?dlclkp)_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")

# NETLIST READER
# Reads the hierarchical netlist that Yosys writes and flattens it, with
# instance names as the database gives them (path/name). Every bit of every
# scope is joined to the bits that it is connected to, and one name stands
# for each joined group.


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.directions = {}
        self.assigns = []
        self.instances = []


def bits_of_name(module, name):
    if name not in module.ranges:
        return [name]
    msb, lsb = module.ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            if self.next() == "module":
                self.parse_module()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected '{token}', found '{found}' at token {self.position}")

    def parse_module(self):
        module = Module(self.next().lstrip("\\"))
        self.modules[module.name] = module
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.parse_declaration(module, keyword)
            elif keyword == "assign":
                left = self.parse_expression(module)
                self.expect("=")
                right = self.parse_expression(module)
                self.expect(";")
                module.assigns.append((left, right))
            else:
                self.parse_instance(module, keyword.lstrip("\\"))

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def parse_declaration(self, module, kind):
        bit_range = self.parse_range()
        while True:
            name = self.next().lstrip("\\")
            if bit_range:
                module.ranges[name] = bit_range
            if kind != "wire":
                module.ports.append(name)
                module.directions[name] = kind
            if self.next() == ";":
                return

    def parse_expression(self, module):
        # The bits of one expression, most significant first.
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.next() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            value = value.lstrip("sS")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            width = {"b": 1, "o": 3, "h": 4}.get(base)
            if width is None:
                binary = format(int(digits), "b")
            else:
                binary = "".join(format(int(digit, 16), f"0{width}b") if digit not in "xXzZ?" else "0" * width
                                 for digit in digits)
            count = int(size) if size else len(binary)
            binary = binary.rjust(count, "0")[-count:]
            return [f"constant {bit}" for bit in binary]
        name = token.lstrip("\\")
        if self.peek() == "[" and not token.startswith("\\"):
            self.expect("[")
            first = int(self.next())
            if self.peek() == ":":
                self.expect(":")
                last = int(self.next())
                self.expect("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.expect("]")
            return [f"{name}[{first}]"]
        return bits_of_name(module, name)

    def parse_instance(self, module, master):
        name = self.next().lstrip("\\")
        connections = []
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.next().lstrip("\\")
            self.expect("(")
            bits = [] if self.peek() == ")" else self.parse_expression(module)
            self.expect(")")
            connections.append((pin, bits))
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append((master, name, connections))


class Design:
    def __init__(self, path, top):
        self.reader = Reader(path)
        self.parent = {}
        self.cells = {}
        self.ports = {}
        top_module = self.reader.modules[top]
        for port in top_module.ports:
            for bit in bits_of_name(top_module, port):
                self.ports[bit] = top_module.directions[port]
        self.flatten(top_module, "")

        self.driver = {}
        self.loads = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[self.find(bit)] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                net = self.find(bit)
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant or a port names the group, so that the name says what drives it.
        if second.startswith("constant") or ("/" not in second and "/" in first):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix):
        def scoped(bit):
            return bit if bit.startswith("constant") else prefix + bit

        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.join(scoped(source), scoped(target))

        for master, name, connections in module.instances:
            path = prefix + name
            child = self.reader.modules.get(master)
            if child is None:
                pins = {}
                for pin, bits in connections:
                    if len(bits) == 1:
                        pins[pin] = scoped(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = scoped(bit)
                self.cells[path] = (master, pins)
                continue
            for pin, bits in connections:
                for port_bit, bit in zip(reversed(bits_of_name(child, pin)), reversed(bits)):
                    self.join(scoped(bit), f"{path}/{port_bit}")
            self.flatten(child, path + "/")


# LIBERTY FUNCTIONS
# Output functions of the kit's cells, turned into Python expressions over
# integers whose bits are simulation patterns.


def cell_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).replace("!", "~").replace("+", "|").replace("'", "")
            functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


# SIMULATION PATTERNS
# Registers, clock gates, macros and input ports are given random patterns
# by name, and every other net is simulated from them. Equal patterns
# only propose a match, which the miter below must prove.

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


def register_name(name):
    # Yosys names a flop after its register and the cell it inferred
    # ($_DFFE_PP_, $_SDFFCE_PP0P_), which a small change of the logic in
    # front of it can alter.
    return name.split("$")[0]


def is_storage(master):
    return STORAGE.search(master) is not None or not master.startswith("sky130_fd_sc_hd__")


def source_pattern(name):
    return random.Random(name).getrandbits(PATTERNS)


class Simulation:
    def __init__(self, design, functions):
        self.design = design
        self.functions = functions
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net.startswith("constant"):
            result = MASK if net.endswith("1") else 0
        else:
            source = self.design.driver.get(net)
            if source is None:
                result = 0
            elif source[0] == "port":
                result = source_pattern("port " + source[1])
            else:
                name, pin = source
                master, pins = self.design.cells[name]
                if is_storage(master):
                    result = source_pattern(f"{register_name(name)} {pin}")
                else:
                    function = self.functions.get(master, {}).get(pin)
                    if function is None:
                        raise SystemExit(f"no Liberty function for {master} {pin}")
                    inputs = {input_pin: self.value(self.design.find(bit))
                              for input_pin, bit in pins.items() if input_pin.split("[")[0] not in OUTPUT_PINS}
                    result = eval(function, {}, inputs) & MASK
        self.values[net] = result
        return result

    def next_state(self, name):
        # A flop with an enable loads D while DE is high and holds otherwise.
        master, pins = self.design.cells[name]
        data = self.value(self.design.find(pins["D"]))
        if "DE" not in pins:
            return data
        enable = self.value(self.design.find(pins["DE"]))
        return (enable & data) | (~enable & source_pattern(f"{register_name(name)} Q")) & MASK


# STRUCTURAL KEYS
# A number for each net that stands for its structure: a constant, an input
# port, a register, clock gate or macro output by name, or a gate type over
# the keys of its inputs. Buffers pass their input's key, since the flow
# removes and adds them. Equal keys in the two netlists are the same logic.


class Keys:
    def __init__(self, design, table):
        self.design = design
        self.table = table
        self.memo = {}

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("constant"):
            key = ("constant", net)
        else:
            source = self.design.driver.get(net)
            if source is None:
                key = ("undriven", net)
            elif source[0] == "port":
                key = ("port", source[1])
            else:
                name, pin = source
                master, pins = self.design.cells[name]
                if is_storage(master):
                    key = ("storage", register_name(name), pin)
                elif BUFFER.search(master):
                    key = None
                    self.memo[net] = self.key(self.design.find(pins["A"]))
                    return self.memo[net]
                else:
                    key = ("gate", master, pin,
                           tuple((input_pin, self.key(self.design.find(bit)))
                                 for input_pin, bit in sorted(pins.items())
                                 if input_pin.split("[")[0] not in OUTPUT_PINS))
        number = self.table.setdefault(key, len(self.table))
        self.memo[net] = number
        return number


# PATCH
# The registers that the RTL change touches are listed with the ECO. Their
# inputs, and those of every new register, are driven from the patched
# netlist's cones. A cone stops at registers, clock gates, macros and
# ports, which keep their names, and at every net whose structure the base
# netlist has too or that is proven equal to a base net: there the base's
# driver, which the database keeps under its synthesis name, is reused.
# The rest of the cone becomes new cells.


def source_of(design, net):
    # The first driver that is not a buffer.
    while True:
        source = design.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", source[1])
        master, pins = design.cells[source[0]]
        if BUFFER.search(master) and not is_storage(master):
            net = design.find(pins["A"])
            continue
        return ("pin", source[0], source[1])


class Patch:
    def __init__(self, base, new, kept):
        self.base = base
        self.new = new
        self.kept = kept
        table = {}
        self.base_keys = Keys(base, table)
        self.new_keys = Keys(new, table)
        self.existing = {}
        for net in base.driver:
            source = source_of(base, net)
            if source is not None and (source[0] == "port" or source[1] in kept):
                self.existing.setdefault(self.base_keys.key(net), source)
        self.cells = []
        self.registers = []
        self.connections = []
        self.made = {}
        self.built = set()
        self.proven = {}

    def reference(self, net):
        if net.startswith("constant"):
            return ("constant", net.split()[1])
        if net in self.made:
            return self.made[net]
        key = self.new_keys.key(net)
        if key in self.existing:
            self.made[net] = self.existing[key]
            return self.made[net]
        if net in self.proven:
            base_net, inverted = self.proven[net]
            self.made[net] = source_of(self.base, base_net)
            if inverted:
                name = source_of(self.new, net)[1] + "_inverted"
                if name not in self.built:
                    self.built.add(name)
                    self.cells.append((name, "sky130_fd_sc_hd__inv_1", [("A", self.made[net])], [("Y", ("new", f"{name}.Y"))]))
                self.made[net] = ("new", f"{name}.Y")
            return self.made[net]
        source = source_of(self.new, net)
        if source is None or source[0] == "port":
            raise SystemExit(f"net {net} of the patched netlist has no driver in the base")

        _, name, pin = source
        # Two nets can lead to one cell, for example its output and a
        # buffer's output after it (source_of steps through buffers): the
        # cell is built once (ECO 1 of run H1 stopped on a second nor2_1
        # under the same name, FLW 935).
        if name in self.built:
            self.made[net] = ("new", f"{name}.{pin}")
            return self.made[net]
        self.built.add(name)
        master, pins = self.new.cells[name]
        outputs = [(output_pin, ("new", f"{name}.{output_pin}"))
                   for output_pin in sorted(pins) if output_pin.split("[")[0] in OUTPUT_PINS]
        for output_pin, created in outputs:
            self.made[self.new.find(pins[output_pin])] = created
        self.made[net] = ("new", f"{name}.{pin}")
        inputs = [(input_pin, self.reference(self.new.find(bit)))
                  for input_pin, bit in sorted(pins.items()) if input_pin.split("[")[0] not in OUTPUT_PINS]
        if is_storage(master):
            self.registers.append((name, master, inputs, outputs, self.sibling(name, pins)))
        else:
            self.cells.append((name, master, inputs, outputs))
        return self.made[net]

    def sibling(self, name, pins):
        # A base register on the same clock, nearest by name, whose clock
        # leaf and scan chain the new register joins.
        clock = self.new_keys.key(self.new.find(pins["CLK"]))
        best = None
        for other, (other_master, other_pins) in self.base.cells.items():
            if not is_storage(other_master) or "CLK" not in other_pins or "GATE" in other_pins:
                continue
            if other not in self.kept:
                continue
            if self.base_keys.key(self.base.find(other_pins["CLK"])) != clock:
                continue
            score = (-len(os.path.commonprefix([other, name])), other)
            if best is None or score < best:
                best = score
        if best is None:
            raise SystemExit(f"no base register shares the clock of {name}")
        return best[1]


# FUNCTIONAL MATCHES
# Yosys maps a changed module afresh, so most of a changed cone differs
# from the base in structure but not in function. A net of the patched cone
# whose simulation patterns equal those of a base net is a candidate, and
# ABC proves or refutes every candidate in one miter: fraiging turns each
# proven pair's output into constant zero. Patterns alone would pair the
# carries of two adders that differ only in a carry input.

def cone_nets(design, nets):
    # Every net in the fan-in of the given nets, up to registers and ports.
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("constant"):
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            continue
        master, pins = design.cells[source[0]]
        if is_storage(master):
            continue
        stack += [design.find(bit) for pin, bit in pins.items() if pin.split("[")[0] not in OUTPUT_PINS]
    return seen


class Miter:
    def __init__(self, functions):
        self.functions = functions
        self.lines = []
        self.inputs = set()
        self.names = {}

    def signal(self, design, tag, net):
        if net.startswith("constant"):
            return "one" if net.endswith("1") else "zero"
        source = design.driver.get(net)
        if source is None:
            return "zero"
        if source[0] == "port":
            name = "p_" + re.sub(r"\W", "_", source[1])
            self.inputs.add(name)
            return name
        master, pins = design.cells[source[0]]
        if is_storage(master):
            name = "s_" + re.sub(r"\W", "_", f"{register_name(source[0])}_{source[1]}")
            self.inputs.add(name)
            return name
        return self.names.setdefault((tag, net), f"{tag}{len(self.names)}")

    def add_cone(self, design, tag, nets):
        for net in cone_nets(design, nets):
            source = design.driver.get(net)
            if source is None or source[0] == "port":
                continue
            name, pin = source
            master, pins = design.cells[name]
            if is_storage(master):
                continue
            inputs = sorted(input_pin for input_pin in pins if input_pin.split("[")[0] not in OUTPUT_PINS)
            signals = [self.signal(design, tag, design.find(pins[input_pin])) for input_pin in inputs]
            output = self.signal(design, tag, net)
            if BUFFER.search(master):
                self.lines.append(f".names {signals[0]} {output}\n1 1")
                continue
            function = self.functions[master][pin]
            rows = []
            for index in range(1 << len(inputs)):
                values = {input_pin: (index >> bit) & 1 for bit, input_pin in enumerate(inputs)}
                if eval(function, {}, values) & 1:
                    rows.append("".join(str(values[input_pin]) for input_pin in inputs) + " 1")
            self.lines.append(f".names {' '.join(signals)} {output}\n" + "\n".join(rows))

    def prove(self, base, new, pairs, folder):
        outputs = []
        for index, (new_net, base_net, inverted) in enumerate(pairs):
            output = f"m{index}"
            rows = "11 1\n00 1" if inverted else "10 1\n01 1"
            self.lines.append(f".names {self.signal(new, 'n', new_net)} {self.signal(base, 'b', base_net)} {output}\n{rows}")
            outputs.append(output)
        text = [".model miter", ".inputs " + " ".join(sorted(self.inputs)), ".outputs " + " ".join(outputs),
                ".names zero", ".names one\n1"] + self.lines + [".end"]
        (folder / "miter.blif").write_text("\n".join(text) + "\n")
        subprocess.run(["yosys-abc", "-c", f"read_blif {folder}/miter.blif; strash; fraig -C 10000; "
                        f"write_blif {folder}/proved.blif"], check=True, capture_output=True)
        zero = set()
        lines = (folder / "proved.blif").read_text().replace("\\\n", " ").splitlines()
        for number, line in enumerate(lines):
            fields = line.split()
            if len(fields) == 2 and fields[0] == ".names" and fields[1] in outputs:
                following = lines[number + 1].strip() if number + 1 < len(lines) else ""
                if following in ("", "0") or following.startswith("."):
                    zero.add(fields[1])
        return [pair for pair, output in zip(pairs, outputs) if output in zero]


def functional_matches(base, new, functions, nets, kept):
    base_simulation = Simulation(base, functions)
    new_simulation = Simulation(new, functions)
    by_pattern = {}
    for net in base.driver:
        source = source_of(base, net)
        if source is None or source[0] != "pin" or is_storage(base.cells[source[1]][0]):
            continue
        if source[1] not in kept:
            continue
        if BUFFER.search(base.cells[source[1]][0]):
            continue
        by_pattern.setdefault(base_simulation.value(net), net)
    pairs = []
    for net in sorted(cone_nets(new, nets)):
        source = new.driver.get(net)
        if source is None or source[0] == "port" or is_storage(new.cells[source[0]][0]):
            continue
        value = new_simulation.value(net)
        ones = bin(value).count("1")
        if not 8 <= ones <= PATTERNS - 8:
            continue
        if value in by_pattern:
            pairs.append((net, by_pattern[value], False))
        elif value ^ MASK in by_pattern:
            pairs.append((net, by_pattern[value ^ MASK], True))
    if not pairs:
        return {}
    miter = Miter(functions)
    miter.add_cone(base, "b", [base_net for _, base_net, _ in pairs])
    miter.add_cone(new, "n", [new_net for new_net, _, _ in pairs])
    with tempfile.TemporaryDirectory() as folder:
        proven = miter.prove(base, new, pairs, Path(folder))
    return {new_net: (base_net, inverted) for new_net, base_net, inverted in proven}


def kept_instances(path):
    # Instances of the base's final netlist: the flow removed some unloaded
    # registers and gates of the synthesized netlist, which the patch must
    # then build again.
    found = re.findall(r"^\s*sky130\w+\s+\\?(\S+)\s*\(", Path(path).read_text(), flags=re.M)
    return set(found)


def db_name(name):
    # The database escapes brackets that are part of a name.
    return name.replace("[", "\\[").replace("]", "\\]")


def word(reference):
    # Each part is braced, so that Tcl keeps the backslashes of a name.
    kind, *parts = reference
    if kind not in ("port", "constant"):
        parts = [db_name(part) for part in parts]
    return "{" + " ".join([kind] + [f"{{{part}}}" for part in parts]) + "}"


def matches(name, pattern):
    # Only * is a wildcard, since register names hold brackets.
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def main():
    base_path, new_path, liberty, listing, final_path = sys.argv[1:6]
    patterns = [line.split("#")[0].strip() for line in Path(listing).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    base = Design(base_path, "mce")
    new = Design(new_path, "mce")

    new_storage = {register_name(name): name for name, (master, _) in new.cells.items() if is_storage(master)}
    # Registers of the base that the flow removed are built again only where
    # a new cone reads them.
    kept = kept_instances(final_path)
    synthesized = {register_name(name) for name, (master, _) in base.cells.items() if is_storage(master)}
    base_storage = {register_name(name): name for name, (master, _) in base.cells.items()
                    if is_storage(master) and name in kept}
    added = [new_storage[key] for key in sorted(set(new_storage) - synthesized)]
    removed = [base_storage[key] for key in sorted(set(base_storage) - set(new_storage))]
    both = sorted(set(new_storage) & set(base_storage))
    listed = [key for key in both if any(matches(new_storage[key], pattern) or matches(key, pattern)
                                         for pattern in patterns)]
    for pattern in patterns:
        if not any(matches(new_storage[key], pattern) or matches(key, pattern) for key in listed):
            raise SystemExit(f"{listing}: {pattern} matches no register of both netlists")

    # A register that is not listed must still load what it loaded in the
    # base, which random patterns check (and sign-off's equivalence proves).
    functions = cell_functions(liberty)
    base_simulation = Simulation(base, functions)
    new_simulation = Simulation(new, functions)
    unlisted = [new_storage[key] for key in both
                if key not in listed and "D" in new.cells[new_storage[key]][1]
                and new_simulation.next_state(new_storage[key]) != base_simulation.next_state(base_storage[key])]
    if unlisted:
        raise SystemExit(f"{len(unlisted)} registers change but are not listed in {listing}: {' '.join(unlisted[:20])}")

    sink_nets = []
    for key in listed:
        pins = new.cells[new_storage[key]][1]
        sink_nets += [new.find(bit) for pin, bit in pins.items()
                      if pin.split("[")[0] not in OUTPUT_PINS and pin != "CLK"]
    for name in added:
        pins = new.cells[name][1]
        sink_nets += [new.find(bit) for pin, bit in pins.items()
                      if pin.split("[")[0] not in OUTPUT_PINS and pin != "CLK"]

    patch = Patch(base, new, kept)
    patch.proven = functional_matches(base, new, functions, sink_nets, kept)
    renamed = []
    for key in listed:
        name = new_storage[key]
        master, pins = new.cells[name]
        if master != base.cells[base_storage[key]][0]:
            raise SystemExit(f"{key} is {base.cells[base_storage[key]][0]} in the base and {master} now")
        if name != base_storage[key]:
            renamed.append((base_storage[key], name))
        for pin, bit in sorted(pins.items()):
            if pin.split("[")[0] not in OUTPUT_PINS and pin != "CLK":
                patch.connections.append((base_storage[key], pin, patch.reference(new.find(bit))))
    for name in added:
        master, pins = new.cells[name]
        output = next(pin for pin in sorted(pins) if pin.split("[")[0] in OUTPUT_PINS)
        patch.reference(new.find(pins[output]))

    print(f"# {len(listed)} registers listed, {len(added)} added, {len(removed)} removed; "
          f"{len(patch.proven)} nets proven equal to base nets; {len(patch.cells)} new gates")
    for name, master, inputs, outputs in patch.cells:
        pins = " ".join(f"{pin} {word(reference)}" for pin, reference in inputs + outputs)
        print(f"eco_cell {{{db_name(name)}}} {master} {{{pins}}}")
    for name, master, inputs, outputs, sibling in patch.registers:
        pins = " ".join(f"{pin} {word(reference)}" for pin, reference in inputs + outputs if pin != "CLK")
        print(f"eco_register {{{db_name(name)}}} {master} {{{pins}}} {{{db_name(sibling)}}}")
    for name, pin, reference in patch.connections:
        print(f"eco_connect {{{db_name(name)}}} {pin} {word(reference)}")
    for name in removed:
        print(f"eco_remove {{{db_name(name)}}}")
    for old, name in renamed:
        print(f"eco_rename {{{db_name(old)}}} {{{db_name(name)}}}")


def run(status):
    try:
        main()
    except SystemExit as stop:
        status.append(stop.code)
    except Exception as error:
        status.append(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    # The cones are walked by recursion, deeper than the main thread's stack.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=run, args=(status,))
    worker.start()
    worker.join()
    if status:
        sys.exit(status[0])
