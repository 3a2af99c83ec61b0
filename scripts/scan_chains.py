#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
TIE = re.compile(r"__conb_\d+$")
PLAIN_STORAGE = re.compile(r"__(e?df[a-z]+|dl[rx][a-z]+)_\d+$")
SCAN_STORAGE = re.compile(r"__se?df[a-z]+_\d+$")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"/meta(\[\d+\])?\$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")

# NETLIST READER
# Reads the flat structural Verilog that OpenROAD writes: one module, cell
# instances with named connections, and single-bit or concatenated assigns.


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.modules = 0
        self.parse()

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

    def parse(self):
        while self.position < len(self.tokens):
            if self.next() == "module":
                self.modules += 1
                self.parse_module()

    def parse_module(self):
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.parse_declaration(keyword)
            elif keyword == "assign":
                self.parse_assign()
            else:
                self.parse_instance(keyword)

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def parse_declaration(self, kind):
        bit_range = self.parse_range()
        while True:
            name = self.next()
            if bit_range:
                self.ranges[name] = bit_range
            if kind != "wire":
                for bit in self.bits_of_name(name):
                    self.ports[bit] = kind
                    if kind == "input":
                        self.driver[bit] = ("port", bit)
            if self.next() == ";":
                return

    def bits_of_name(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        # Returns the bits of one expression, most significant first.
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = {"b": 1, "o": 3, "h": 4}.get(base)
            if width is None:
                binary = format(int(digits), "b")
            else:
                binary = "".join(format(int(digit, 16), f"0{width}b") if digit not in "xXzZ?" else "x" * width
                                 for digit in digits)
            count = int(size) if size else len(binary)
            binary = binary.rjust(count, "0")[-count:]
            return [f"constant {bit}" for bit in binary]
        if self.peek() == "[":
            self.expect("[")
            first = int(self.next())
            if self.peek() == ":":
                self.expect(":")
                last = int(self.next())
                self.expect("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.expect("]")
            return [f"{token}[{first}]"]
        return self.bits_of_name(token)

    def parse_assign(self):
        left = self.parse_expression()
        self.expect("=")
        right = self.parse_expression()
        self.expect(";")
        right = right[-len(left):] if len(right) >= len(left) else ["constant 0"] * (len(left) - len(right)) + right
        for target, source in zip(left, right):
            self.driver[target] = ("assign", source)

    def parse_instance(self, master):
        if self.peek() == "#":
            raise ValueError(f"parameterized instance of {master} is not supported")
        name = self.next()
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.parse_expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS and not net.startswith("constant"):
                self.driver[net] = (name, pin)


# CLOCK SOURCE
# Walks back from a clock pin through buffers, inverters and clock gates.

def clock_port(netlist, net, cache):
    trail = []
    while net not in cache:
        trail.append(net)
        source = netlist.driver.get(net)
        if source is None or len(trail) > 1000:
            net = None
            break
        kind, pin = source
        if kind == "port":
            cache[net] = net
            break
        if kind == "assign":
            net = pin
            continue
        master, pins = netlist.instances[kind]
        if BUFFER.search(master) or INVERTER.search(master):
            net = pins.get("A")
        elif CLOCK_GATE.search(master):
            net = pins.get("CLK")
        else:
            net = None
            break
        if net is None:
            break
    result = cache.get(net) if net is not None else None
    for visited in trail:
        cache[visited] = result
    return result


# CHAIN TRACE
# Walks back from scan_out[k] through buffers, inverters and the SCD input
# of each scan flop until it meets a scan input port.

def trace_chain(netlist, chain):
    port = f"scan_out[{chain}]"
    if netlist.ports.get(port) != "output" or f"scan_in[{chain}]" not in netlist.ports:
        return None, f"does not exist (no port scan_out[{chain}] or scan_in[{chain}])"
    flops = []
    seen = set()
    inverted = 0
    net = port
    while True:
        source = netlist.driver.get(net)
        if source is None:
            where = f"after {len(flops)} flops" if flops else "at its output"
            return None, f"broken {where}: net {net} has no driver"
        kind, pin = source
        if kind == "port":
            if pin == f"scan_in[{chain}]":
                break
            return None, f"broken: reaches input port {pin} after {len(flops)} flops"
        if kind == "assign":
            if pin.startswith("constant"):
                if not flops:
                    return None, f"does not exist (scan_out[{chain}] is tied to {pin.split()[1]})"
                return None, f"broken: SCD of {flops[-1]} is tied to {pin.split()[1]}"
            net = pin
            continue
        if kind in seen:
            return None, f"broken: loops back at {kind}"
        seen.add(kind)
        master, pins = netlist.instances[kind]
        if BUFFER.search(master):
            net = pins.get("A")
        elif INVERTER.search(master):
            inverted ^= 1
            net = pins.get("A")
        elif SCAN_STORAGE.search(master):
            flops.append(kind)
            inverted ^= 1 if pin == "Q_N" else 0
            net = pins.get("SCD")
            if net is None:
                return None, f"broken: SCD of {kind} is open"
        elif PLAIN_STORAGE.search(master):
            return None, f"broken: reaches flop {kind} ({master}), which has no scan input"
        elif TIE.search(master):
            value = "1" if pin == "HI" else "0"
            if not flops:
                return None, f"does not exist (scan_out[{chain}] is tied to {value})"
            return None, f"broken: SCD of {flops[-1]} is tied to {value}"
        else:
            return None, f"broken: net {net} is driven by {kind} ({master}) pin {pin}"
        if net is None:
            return None, f"broken: {kind} ({master}) has an open input"
    flops.reverse()
    return (flops, inverted), None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="file for the testbench: chain, length, inversion per line")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f"scan chains: FAIL, cannot read {arguments.netlist}: {error}")
        return 1
    failures = []
    if netlist.modules != 1:
        print(f"scan chains: FAIL, {netlist.modules} modules in the netlist, a flat netlist is needed")
        return 1

    scan_flops = {name for name, (master, pins) in netlist.instances.items() if SCAN_STORAGE.search(master)}
    plain_flops = sorted(name for name, (master, pins) in netlist.instances.items() if PLAIN_STORAGE.search(master))
    clock_cache = {}
    chains = []
    on_chains = set()
    for chain, expected_clock in enumerate(CHAIN_CLOCKS):
        traced, problem = trace_chain(netlist, chain)
        if problem:
            failures.append(f"chain {chain} {problem}")
            print(f"chain {chain}: {problem}")
            chains.append(None)
            continue
        flops, inverted = traced
        on_chains.update(flops)
        clocks = {}
        for flop in flops:
            clock = clock_port(netlist, netlist.instances[flop][1].get("CLK"), clock_cache)
            clocks[clock] = clocks.get(clock, 0) + 1
        clock_text = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items(), key=str))
        print(f"chain {chain}: {len(flops)} flops ({clock_text}), from {flops[0]} to {flops[-1]}"
              + (", inverted" if inverted else ""))
        if set(clocks) != {expected_clock}:
            failures.append(f"chain {chain} should be on {expected_clock} alone ({clock_text})")
        if SYNCHRONIZER_FIRST_STAGE.search(flops[-1]):
            failures.append(f"chain {chain} ends on a synchronizer's first stage ({flops[-1]})")
        chains.append((len(flops), inverted))

    # COVERAGE AND BALANCE
    off_chain = sorted(scan_flops - on_chains)
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    clock_lengths = [chain[0] for chain, clock in zip(chains, CHAIN_CLOCKS) if chain and clock == "clk"]
    balance = max(clock_lengths) - min(clock_lengths) if clock_lengths else 0
    if balance > 1:
        failures.append(f"clk chain lengths differ by {balance} flops, the specification allows 1")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, without scan {len(plain_flops)}, "
          f"clk chain balance {balance}")

    if arguments.lengths and all(chains):
        with open(arguments.lengths, "w") as output:
            for chain, (length, inverted) in enumerate(chains):
                output.write(f"{chain} {length} {inverted}\n")

    lengths = " ".join(str(chain[0]) if chain else "-" for chain in chains)
    if failures:
        print(f"scan chains: FAIL, {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        for failure in failures[1:]:
            print(f"  also: {failure}")
        return 1
    print(f"scan chains: PASS, 8 chains of {lengths} flops, clk balance {balance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
