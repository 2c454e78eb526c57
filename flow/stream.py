import re
import sys

import pya

# DEF WITH THE PLATFORM'S LAYER MAP
# klayout -rd gives layout_def, layout_gds, top, technology, lef_files, gds_files and allow_empty.
# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere would lose
# its vias, so every LEF is given by its own path.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {layout_def}")

# CELL LAYOUTS
# The cells read from LEF hold only their abstracts: they are emptied and filled from the kit's GDS, so each
# stays an instance of its library layout. Via cells made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

# EMPTY AND ORPHAN CELLS
# The memories have no layout in the kit and stay black boxes; any other empty cell is a fault.
allowed = re.compile(allow_empty)
faults = []
for cell in output.each_cell():
    if cell.name != top and cell.is_empty() and not allowed.fullmatch(cell.name):
        faults.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is not placed")
for fault in faults:
    print(f"stream: {fault}")
if faults:
    sys.exit(1)

output.write(layout_gds)
print(f"stream: wrote {layout_gds} with {output.cells()} cells")
