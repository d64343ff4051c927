import re
import sys

import pya

# def, gds, top, tech, lefs, cells and empty come from klayout's -rd options.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths are given in full, because the technology's own count from the
# DEF's folder and vias would be lost without an error.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FINAL no cell {top} in the DEF")
    sys.exit(1)

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF. Those drawings are cleared and
# the cells' GDS is read over them, matched by name. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# CELLS WITHOUT LAYOUT
# The fake SRAMs have no layout. Any other empty cell stops the merge.
allowed = re.compile(empty)
missing = []
for index in top_cell.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not allowed.fullmatch(child.name):
        missing.append(child.name)
if missing:
    print(f"FINAL cells without layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# TOP CELL ALONE
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)
merged.write(gds)
print(f"FINAL wrote {gds} with {merged.cells()} cells")
