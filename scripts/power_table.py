#!/usr/bin/env python3
"""Power by category and by unit from sign-off's instance power table (power/instances.tsv)."""

import collections
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL")
REPAIRS = ("rebuffer", "remap", "hold")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clkinv", "memory_clock")


def category(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(SEQUENTIAL):
        return "sequential"
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree"
    return "combinational"


def unit(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0] == "u_resume_marker" and parts[1] == "u_egress_buffer":
        return "u_resume_marker.u_egress_buffer"
    return parts[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_table.py POWER/instances.tsv")
    by_category = collections.Counter()
    by_unit = collections.Counter()
    counts = collections.Counter()
    by_repair = collections.Counter()
    repairs = collections.Counter()
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{sys.argv[1]}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{sys.argv[1]}:{number}: {len(fields)} fields, expected {len(header)}")
            name = fields[0].replace("\\", "")
            try:
                total = float(fields[-1]) * 1e3
            except ValueError:
                sys.exit(f"{sys.argv[1]}:{number}: power is not a number: {fields[-1]}")
            kind = category(name, fields[1])
            by_category[kind] += total
            counts[kind] += 1
            by_unit[unit(name)] += total
            repair = next((prefix for prefix in REPAIRS if name.startswith(prefix)), None)
            if repair:
                by_repair[repair] += total
                repairs[repair] += 1
    if not counts:
        sys.exit(f"{sys.argv[1]}: no instances")
    print("category        instances        mW")
    for kind in ("macro", "sequential", "combinational", "clock tree"):
        print(f"{kind:14s} {counts[kind]:10d} {by_category[kind]:9.2f}")
    print(f"{'all':14s} {sum(counts.values()):10d} {sum(by_category.values()):9.2f}")
    print()
    print("repair cells    instances        mW")
    for repair in REPAIRS:
        print(f"{repair:14s} {repairs[repair]:10d} {by_repair[repair]:9.2f}")
    print()
    print("unit                                     mW")
    for name, total in by_unit.most_common():
        print(f"{name:36s} {total:9.2f}")


if __name__ == "__main__":
    main()
