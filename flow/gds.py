import os
import re
import sys

import klayout.db as db

design = os.environ["BACKEND_DESIGN"]
def_file = os.environ["BACKEND_DEF"]
gds_file = os.environ["BACKEND_GDS"]
technology_file = os.environ["BACKEND_LYT"]
lef_files = os.environ["BACKEND_LEFS"].split()
cell_gds_files = os.environ["BACKEND_CELL_GDS"].split()
# the memories have no layout in the kit and stay black boxes
empty_allowed = re.compile(os.environ.get("BACKEND_EMPTY_CELLS", r"^fakeram_"))

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")

# cells from the DEF hold only their LEF view: empty them, keeping the vias and wires, and take
# their drawn layout from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and not cell.name.endswith("_DesignWire"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

missing = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty() and not empty_allowed.search(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

merged.write(gds_file)
print(f"gds: wrote {gds_file} with {merged.cells()} cells")
