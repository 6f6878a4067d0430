import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options

# The LEF files are given by absolute path, so the DEF may lie in any folder.
# The .lyt alone would look for them relative to the DEF and, missing them,
# drop every signal via with a warning only.
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["MACRO_LEF"]]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# CELLS FROM THE KIT
# Every cell drawn from its LEF is emptied and refilled from the kit's GDS. The
# vias that the DEF instantiates stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top.name).copy_tree(top)

# CHECKS
# The kit ships no GDS for fakeram_256x64, which stays an empty black box.
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(os.environ["GDS_OUT"])
print(f"gds: {os.environ['GDS_OUT']}, {sum(1 for _ in streamed.each_cell())} cells")
