import re
import sys

import klayout.db as db

# the volume stack has no M8, M9 or their vias, so no shape may lie on them
dropped = ["M8", "M9", "V7", "V8"]

if len(sys.argv) != 3:
    sys.exit("usage: check_gds_layers.py LAYOUT.gds TECHNOLOGY.lyt")
gds_file, technology_file = sys.argv[1:]

# layer numbers from the technology's LEF/DEF map, any datatype
try:
    with open(technology_file) as technology:
        text = technology.read()
    layout = db.Layout()
    layout.read(gds_file)
except (OSError, RuntimeError) as error:
    print(f"FAIL gds layers: {error}")
    sys.exit(2)
numbers = {}
for name, number in re.findall(r"'(\w+) : (\d+)/\d+'", text):
    numbers[name] = int(number)
if any(name not in numbers for name in dropped):
    print(f"FAIL gds layers: {technology_file} does not map {dropped}")
    sys.exit(2)

tops = layout.top_cells()
if len(tops) != 1 or tops[0].is_empty():
    print(f"FAIL gds layers: {gds_file} has {len(tops)} top cells, or an empty one")
    sys.exit(2)
top = tops[0]

failures = 0
for name in dropped:
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == numbers[name]:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
    verdict = "PASS" if count == 0 else "FAIL"
    failures += count > 0
    print(f"{verdict} gds layers {name} ({numbers[name]}/*): {count} shapes in {top.name}")
sys.exit(1 if failures else 0)
