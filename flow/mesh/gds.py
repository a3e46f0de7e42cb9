# ============================================================================
# gds.py
# GDS of the top, merged with its cells and macros
# ============================================================================

import re
import sys

import pya

# Arguments come from KLayout's -rd: tech, lefs, def_file, gds_files, top,
# allow_empty and out.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{def_file} holds no cell {top}")

# The DEF reader draws each cell from its LEF. Those views are emptied, so
# that the drawn cells and macros read below take their place; the vias
# that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Every cell under the top must now be drawn, except those that the kit
# ships without a layout.
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}, which the kit ships without a layout")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"{errors} cells are empty or unplaced")
merged.write(out)
print(f"wrote {out}")
