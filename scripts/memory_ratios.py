#!/usr/bin/env python3
"""Ratios of the kit's SS and FF figures to its TT figures, for the memories' timing.

The memory macros have a typical view only. This script reads the kit's own
Liberty files at its three corners and prints, for the named flip-flop and
cells, the clock-to-output, setup, hold and cell delays at one point of each
table (40 ps input and clock slew, 5.76 fF load; the larger of rise and fall),
and each corner's ratio to TT. The functional constraints scale the memories'
clock-to-output, setup and hold by these ratios (specification, Memory timing).

Usage: memory_ratios.py KIT_LIB_DIR
Exits 1 if a file, cell, arc or table is missing.
"""
import gzip
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
SLEW = 40.0
LOAD = 5.76

# (label, file stem, cell, pin, related pin, timing_type, table kind)
ITEMS = (
    ("clock to output", "SEQ_LVT", "DFFHQNx1_ASAP7_75t_L", "QN", "CLK", "rising_edge", "cell"),
    ("setup", "SEQ_LVT", "DFFHQNx1_ASAP7_75t_L", "D", "CLK", "setup_rising", "constraint"),
    ("hold", "SEQ_LVT", "DFFHQNx1_ASAP7_75t_L", "D", "CLK", "hold_rising", "constraint"),
    ("clock to output", "SEQ_RVT", "SDFHx1_ASAP7_75t_R", "QN", "CLK", "rising_edge", "cell"),
    ("setup", "SEQ_RVT", "SDFHx1_ASAP7_75t_R", "D", "CLK", "setup_rising", "constraint"),
    ("hold", "SEQ_RVT", "SDFHx1_ASAP7_75t_R", "D", "CLK", "hold_rising", "constraint"),
    ("cell delay", "INVBUF_LVT", "BUFx4_ASAP7_75t_L", "Y", "A", None, "cell"),
    ("cell delay", "INVBUF_LVT", "INVx2_ASAP7_75t_L", "Y", "A", None, "cell"),
    ("cell delay", "SIMPLE_LVT", "NAND2xp5_ASAP7_75t_L", "Y", "A", None, "cell"),
)


def fail(message):
    print(f"memory_ratios: {message}", file=sys.stderr)
    sys.exit(1)


def library(directory, stem, corner):
    names = [n for n in os.listdir(directory) if n.startswith(f"asap7sc7p5t_{stem}_{corner}_nldm")]
    if len(names) != 1:
        fail(f"expected one Liberty file for {stem} at {corner} in {directory}, found {len(names)}")
    path = os.path.join(directory, names[0])
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return names[0], handle.read()


def block(text, start):
    """The text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail("unbalanced braces")


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    fail(f"{value} outside the table's axis {axis}")


def lookup(table, first, second):
    match1 = re.search(r'index_1\s*\("([^"]*)"\)', table)
    match2 = re.search(r'index_2\s*\("([^"]*)"\)', table)
    match_values = re.search(r"values\s*\((.*?)\);", table, re.S)
    if not (match1 and match2 and match_values):
        fail("a table without index_1, index_2 or values")
    axis1, axis2, values = numbers(match1.group(1)), numbers(match2.group(1)), numbers(match_values.group(1))
    if len(values) != len(axis1) * len(axis2):
        fail("a table whose values do not fill its axes")
    i, fi = interpolate(axis1, first)
    j, fj = interpolate(axis2, second)
    grid = lambda a, b: values[a * len(axis2) + b]
    low = grid(i, j) * (1 - fj) + grid(i, j + 1) * fj
    high = grid(i + 1, j) * (1 - fj) + grid(i + 1, j + 1) * fj
    return low * (1 - fi) + high * fi


def figure(text, cell, pin, related, timing_type, kind):
    at = text.find(f"cell ({cell})")
    if at < 0:
        fail(f"no cell {cell}")
    cell_text = block(text, at)
    at = re.search(rf"\bpin \({pin}\)", cell_text)
    if not at:
        fail(f"no pin {pin} on {cell}")
    pin_text = block(cell_text, at.start())
    found = []
    for timing in re.finditer(r"\btiming \(\)", pin_text):
        body = block(pin_text, timing.start())
        if f'related_pin : "{related}"' not in body:
            continue
        kind_match = re.search(r"timing_type : (\w+);", body)
        if timing_type and (not kind_match or kind_match.group(1) != timing_type):
            continue
        if not timing_type and kind_match and kind_match.group(1) != "combinational":
            continue
        tables = ("cell_rise", "cell_fall") if kind == "cell" else ("rise_constraint", "fall_constraint")
        for name in tables:
            match = re.search(rf"\b{name} \(\w+\)", body)
            if match:
                found.append(lookup(block(body, match.start()), SLEW, LOAD if kind == "cell" else SLEW))
    if not found:
        fail(f"no {timing_type or 'combinational'} arc {related} -> {pin} on {cell}")
    return max(found)


def main():
    if len(sys.argv) != 2:
        fail("usage: memory_ratios.py KIT_LIB_DIR")
    directory = sys.argv[1]
    cache = {}
    print(f"point: {SLEW:g} ps input and clock slew, {LOAD:g} fF load; larger of rise and fall")
    print(f"{'figure':<16} {'cell':<24} {'SS ps':>8} {'TT ps':>8} {'FF ps':>8} {'SS/TT':>7} {'FF/TT':>7}")
    for label, stem, cell, pin, related, timing_type, kind in ITEMS:
        values = {}
        for corner in CORNERS:
            if (stem, corner) not in cache:
                cache[(stem, corner)] = library(directory, stem, corner)
            values[corner] = figure(cache[(stem, corner)][1], cell, pin, related, timing_type, kind)
        if values["TT"] <= 0:
            fail(f"{label} of {cell} at TT is {values['TT']}, no ratio")
        print(f"{label:<16} {cell:<24} {values['SS']:8.2f} {values['TT']:8.2f} {values['FF']:8.2f}"
              f" {values['SS'] / values['TT']:7.3f} {values['FF'] / values['TT']:7.3f}")
    print("files: " + ", ".join(sorted({name for name, _ in cache.values()})))


if __name__ == "__main__":
    main()
