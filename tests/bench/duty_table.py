#!/usr/bin/env python3
"""Access duty of each memory by bench run, from the memory clock checker's closing lines."""

import collections
import re
import sys

LINE = re.compile(r"test=(\S+) (\S+): (\d+) clock edges, (\d+) accesses, (\d+) idle edges, (\d+) clk_core cycles$")

duty = collections.defaultdict(dict)
with open(sys.argv[1]) as lines:
    for number, line in enumerate(lines, start=1):
        match = LINE.match(line.strip())
        if not match:
            sys.exit(f"{sys.argv[1]}:{number}: not a memory clock line: {line.strip()}")
        run, memory, _, accesses, _, cycles = match.groups()
        if int(cycles) == 0:
            sys.exit(f"{sys.argv[1]}:{number}: no clk_core cycles counted")
        memory = memory.replace("tlsrx_tb.dut.", "").replace(".u_memory.u_macro", "").replace(".u_macro", "")
        duty[memory][run] = 100.0 * int(accesses) / int(cycles)
if not duty:
    sys.exit(f"{sys.argv[1]}: no memory clock lines")

runs = sorted({run for by_run in duty.values() for run in by_run})
print("memory".ljust(32) + "".join(run.rjust(11) for run in runs))
for memory, by_run in duty.items():
    print(memory.ljust(32) + "".join(f"{by_run[run]:10.1f}%" if run in by_run else " " * 11 for run in runs))
