#!/usr/bin/env python3
"""Structural check of the core reset's crossings into other reset domains.

rst_n asserts at once, so every flop on core_rst_n can change in the setup
window of any clk edge. A flop on another reset (the configuration reset
cfg_rst_n and its relayed copies, or the APB reset) that takes such a flop
through logic can then capture a mix of old and new bits, and keeps it
through the core reset. This check fails on each such pair. A flop without a
reset between them is the accepted guard: only that flop can go metastable,
and it settles to the old or the new value.

Input: the Yosys JSON of the RTL after proc, flatten and opt_dff (make
reset-crossings writes it). Memories, macros and cell instances are cone
leaves. The check fails when it finds no flop on core_rst_n or no flop on
the configuration reset, since it could then judge nothing.
"""
import json
import sys
from collections import defaultdict

CORE = ("core_rst_n", "rst_n")           # the core reset and its synchronizer's input
CONFIG = "cfg_rst_n"
OTHER_ASYNC = ("apb_rst_n", "presetn")   # the APB reset and its synchronizer's input

FLOP_INPUTS = {
    "$dff": ("D",), "$dffe": ("D", "EN"),
    "$adff": ("D",), "$adffe": ("D", "EN"),
    "$sdff": ("D", "SRST"), "$sdffe": ("D", "EN", "SRST"), "$sdffce": ("D", "EN", "SRST"),
    "$aldff": ("D", "AD", "ALOAD"), "$aldffe": ("D", "EN", "AD", "ALOAD"),
    "$dffsr": ("D", "SET", "CLR"), "$dffsre": ("D", "EN", "SET", "CLR"),
    "$dlatch": ("D", "EN"), "$adlatch": ("D", "EN"),
}
VERBOSE = "-v" in sys.argv
PASS_THROUGH = ("$not", "$logic_not", "$pos", "$buf", "$_NOT_", "$_BUF_")


def main(path):
    module = json.load(open(path))["modules"]["mce"]
    cells = module["cells"]

    # a readable name for each bit: a named net before a generated one
    bit_name = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if bit not in bit_name or ("$" in bit_name[bit] and "$" not in name):
                bit_name[bit] = label

    def named_bits(name):
        if name not in module["netnames"]:
            sys.exit(f"reset-crossings: FAIL, no net {name} in the design")
        return {b for b in module["netnames"][name]["bits"] if isinstance(b, int)}

    core_bits = set().union(*(named_bits(n) for n in CORE))
    config_bits = named_bits(CONFIG)
    other_bits = set().union(*(named_bits(n) for n in OTHER_ASYNC))

    # drivers: (cell, kind) for every bit that a cell drives
    driver = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cell_name

    def is_leaf_cell(cell):
        kind = cell["type"]
        return kind in FLOP_INPUTS or kind.startswith("$mem") or not kind.startswith("$")

    def through_buffers(bit):
        """Follow a bit back through inverters and buffers."""
        seen = set()
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            cell = cells.get(driver.get(bit))
            if cell is None or cell["type"] not in PASS_THROUGH:
                return bit
            bit = cell["connections"]["A"][0]
        return bit

    flops = {n: c for n, c in cells.items() if c["type"] in FLOP_INPUTS}

    # relayed copies of the configuration reset (the configuration pipe)
    changed = True
    while changed:
        changed = False
        for cell in flops.values():
            connections = cell["connections"]
            if cell["type"] not in ("$dff", "$dffe"):
                continue
            for d, q in zip(connections["D"], connections["Q"]):
                if through_buffers(d) in config_bits and q not in config_bits:
                    config_bits.add(q)
                    changed = True

    # the reset each flop is on
    def async_root(cell):
        for port in ("ARST", "CLR", "SET"):
            if port in cell["connections"]:
                root = through_buffers(cell["connections"][port][0])
                if root in core_bits:
                    return "core"
                if root in other_bits or root in config_bits:
                    return "other"
                return "async:" + bit_name.get(root, str(root))
        return None

    cone_memo = {}

    def cone(bit):
        """Flop cells, core reset and configuration reset bits behind a bit."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in cone_memo:
            return cone_memo[bit]
        cone_memo[bit] = frozenset()   # cuts combinational loops
        found = set()
        if bit in config_bits:
            found.add(("config",))
        elif bit in core_bits:
            found.add(("core_net",))
        else:
            cell_name = driver.get(bit)
            if cell_name is not None:
                cell = cells[cell_name]
                if cell["type"] in FLOP_INPUTS:
                    found.add(("flop", cell_name, bit))
                elif not is_leaf_cell(cell):
                    directions = cell.get("port_directions", {})
                    for port, bits in cell["connections"].items():
                        if directions.get(port) == "input":
                            for b in bits:
                                found |= cone(b)
        cone_memo[bit] = frozenset(found)
        return cone_memo[bit]

    sys.setrecursionlimit(100000)

    domain = {}
    for name, cell in flops.items():
        domain[name] = async_root(cell)

    def flop_label(bit):
        return bit_name.get(bit, str(bit)).split("[")[0]

    core_flops = {n for n, d in domain.items() if d == "core"}
    crossings = defaultdict(set)
    destinations = set()
    for name, cell in flops.items():
        connections = cell["connections"]
        shared = set()
        for port in FLOP_INPUTS[cell["type"]]:
            if port not in ("D", "AD"):
                for bit in connections.get(port, []):
                    shared |= cone(bit)
        for index, q in enumerate(connections["Q"]):
            leaves = set(shared)
            for port in ("D", "AD"):
                if port in connections:
                    leaves |= cone(connections[port][index])
            on_other = domain[name] == "other" or (domain[name] is None and ("config",) in leaves)
            if not on_other:
                continue
            destinations.add(flop_label(q))
            for leaf in leaves:
                if leaf[0] == "flop" and leaf[1] in core_flops:
                    crossings[flop_label(q)].add(flop_label(leaf[2]))
                if leaf == ("core_net",):
                    crossings[flop_label(q)].add(CORE[0])
    if VERBOSE:
        for label in sorted(destinations):
            print(f"  on another reset: {label}")

    print(f"reset-crossings: {len(core_flops)} flop cells on {CORE[0]}, "
          f"{len(destinations)} registers on the configuration or APB reset")
    if not core_flops or not destinations:
        print("reset-crossings: FAIL, nothing to judge")
        return 1
    for destination in sorted(crossings):
        print(f"  {destination} <- {'; '.join(sorted(crossings[destination]))}")
    if crossings:
        print(f"reset-crossings: FAIL, {len(crossings)} flops on another reset take "
              f"flops on {CORE[0]} through logic")
        return 1
    print("reset-crossings: PASS, no flop on another reset takes a flop on core_rst_n through logic")
    return 0


if __name__ == "__main__":
    sys.exit(main([a for a in sys.argv[1:] if a != "-v"][0]))
