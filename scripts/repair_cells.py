#!/usr/bin/env python3
"""Cells of a DEF by origin: the name prefixes that the flow's repairs, tree and scan steps give their cells."""

import collections
import re
import sys

KINDS = ("rebuffer", "remap", "hold", "split", "clone", "input_buffer", "output", "clkbuf", "clkload",
         "memory_clock", "scan_en")
SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: repair_cells.py FINAL.def")
    counts = collections.Counter()
    in_components = False
    expected = None
    with open(sys.argv[1]) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                in_components = True
                expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            name, master = line.split()[1:3]
            counts["all components"] += 1
            if master.startswith(SKIPPED):
                counts["fill, tap and decap"] += 1
                continue
            kind = next((kind for kind in KINDS if name.startswith(kind)), "synthesis")
            counts[kind] += 1
    if expected is None or counts["all components"] != expected:
        sys.exit(f"{sys.argv[1]}: COMPONENTS section missing or cut short")
    for kind in ("synthesis",) + KINDS + ("fill, tap and decap", "all components"):
        print(f"{kind:22s} {counts[kind]:8d}")


if __name__ == "__main__":
    main()
