#!/usr/bin/env python3
"""Compare the clock arrivals of a database read back from DEF with those of the base's database.

eco_readback.py BASE.tsv READBACK.tsv LIMIT_PS
    each file holds one line a clock pin: clock, pin, late rising arrival in ps, and 1 where the
    instance drives a clock (a gate of the tree) or 0 at a register or memory; the check fails where
    the pins differ or an arrival differs by more than the limit
"""
import sys

CLOCKS = ("clk_core", "clk_cfg")


def fail(message):
    print(f"FAIL eco readback: {message}")
    sys.exit(2)


def read(path):
    arrivals = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            clock, pin, arrival, node = fields
            arrivals[(clock, pin)] = (float(arrival), node == "1")
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line}")
    for clock in CLOCKS:
        if not any(key[0] == clock and not node for key, (_, node) in arrivals.items()):
            fail(f"{path} holds no register on {clock}")
    return arrivals


def tree(arrivals, clock):
    ends = [arrival for (name, _), (arrival, node) in arrivals.items() if name == clock and not node]
    return max(ends), max(ends) - min(ends)


if len(sys.argv) != 4:
    sys.exit(__doc__)
base = read(sys.argv[1])
readback = read(sys.argv[2])
limit = float(sys.argv[3])

# the same pins on both sides
only_base = sorted(set(base) - set(readback))
only_readback = sorted(set(readback) - set(base))
if only_base or only_readback:
    example = (only_base + only_readback)[0]
    fail(f"{len(only_base)} clock pins only in the base and {len(only_readback)} only read back, such as {example[1]}")

# insertion and skew by clock, as the clock tree check measures them
print(f"{'clock':<10} {'insertion, base':>16} {'read back':>10} {'skew, base':>11} {'read back':>10}")
for clock in CLOCKS:
    base_latency, base_skew = tree(base, clock)
    latency, skew = tree(readback, clock)
    print(f"{clock:<10} {base_latency:16.1f} {latency:10.1f} {base_skew:11.1f} {skew:10.1f}")

difference, (clock, pin) = max((abs(readback[key][0] - base[key][0]), key) for key in base)
verdict = "PASS" if difference <= limit else "FAIL"
print(f"{verdict} eco readback: largest arrival difference {difference:.2f} ps at {pin} ({clock}), "
      f"over {len(base)} clock pins (limit {limit:g} ps)")
sys.exit(0 if verdict == "PASS" else 1)
