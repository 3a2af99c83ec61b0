#!/usr/bin/env python3
"""Compares SPEF files of one layout: total net capacitance and total
resistance of each against the first, over the nets that all of them hold.

usage: spef_ratio.py BASE.spef OTHER.spef [...]
Exits 1 when a file holds no net, when a file's units differ from the
first's, or when the files share fewer than 90% of the first file's nets.
"""
import sys


def read(path):
    caps, res, units = {}, {}, {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*C_UNIT", "*R_UNIT"):
                units[fields[0]] = " ".join(fields[1:])
            elif fields[0] == "*D_NET":
                net = fields[1]
                caps[net] = float(fields[2])
                res[net] = 0.0
                section = None
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net, section = None, None
            elif section == "*RES" and net is not None:
                if len(fields) < 4:
                    raise ValueError(f"{path}: unreadable resistor line: {line.strip()}")
                res[net] += float(fields[3])
    if not caps:
        raise ValueError(f"{path}: no *D_NET found")
    return caps, res, units


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 1
    try:
        base = read(argv[1])
        others = [(path, read(path)) for path in argv[2:]]
    except (OSError, ValueError) as error:
        print(f"spef_ratio: {error}", file=sys.stderr)
        return 1
    status = 0
    for path, other in others:
        if other[2] != base[2]:
            print(f"spef_ratio: {path}: units {other[2]} differ from {base[2]}", file=sys.stderr)
            status = 1
            continue
        common = [n for n in base[0] if n in other[0]]
        if len(common) < 0.9 * len(base[0]):
            print(f"spef_ratio: {path} shares {len(common)} of {len(base[0])} nets", file=sys.stderr)
            status = 1
            continue
        cap = sum(other[0][n] for n in common) / sum(base[0][n] for n in common)
        res = sum(other[1][n] for n in common) / sum(base[1][n] for n in common)
        print(f"{path}: {len(common)} nets, capacitance x{cap:.3f}, resistance x{res:.3f} of {argv[1]}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
