#!/usr/bin/env python3
"""Mark the spare cells on a picture of the layout: red where unused, green where a patch uses one.

usage: mark_spares.py FINAL.def PICTURE.png OUT.png UM_PER_PIXEL [PATCH_REPORT]
The picture shows the die centred with an equal margin on every side, as flow/picture.tcl writes it.
"""
import re
import subprocess
import sys

if len(sys.argv) not in (5, 6):
    sys.exit(__doc__)
def_path, picture, out, resolution = sys.argv[1:5]
resolution = float(resolution)
used = set()
if len(sys.argv) == 6:
    with open(sys.argv[5]) as stream:
        used = {line.split()[2] for line in stream if re.match(r"^\S+\s+\S+\s+spare_", line)}

with open(def_path) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
spares = re.findall(r"^\s*- (spare_\S+) \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M)
if not spares:
    sys.exit("mark_spares: no placed spare cell in the DEF")
missing = used - {name for name, _, _ in spares}
if missing:
    sys.exit(f"mark_spares: the patch names spares that the DEF lacks: {' '.join(sorted(missing))}")

size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True).stdout
width, height = (int(value) for value in size.split())
margin_x = (width * resolution - (die[2] - die[0])) / 2
margin_y = (height * resolution - (die[3] - die[1])) / 2
draw = []
for colour, selected in (("red", False), ("lime", True)):
    boxes = []
    for name, x, y in spares:
        if (name in used) != selected:
            continue
        px = (int(x) / units - die[0] + margin_x) / resolution
        py = height - (int(y) / units - die[1] + margin_y) / resolution
        boxes.append(f"rectangle {px - 2:.0f},{py - 2:.0f} {px + 2:.0f},{py + 2:.0f}")
    if boxes:
        draw += ["-fill", colour, "-stroke", colour, "-draw", " ".join(boxes)]
subprocess.run(["convert", picture, *draw, out], check=True)
print(f"{len(spares)} spares marked, {len(used)} of them used by the patch")
