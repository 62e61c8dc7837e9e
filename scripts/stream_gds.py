import re
import sys

import pya

# LEF AND DEF
# The LEF list replaces the one in the .lyt, whose paths count from the DEF's
# folder, and no LEF is picked up from beside the DEF, where the block's own
# abstract is written.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# The DEF's path comes in as the variable def, a Python keyword
layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream_gds: no cell {top} in the DEF")
    sys.exit(1)

# CELL LAYOUTS
# Every cell drawn from its LEF is emptied and filled again from the kit's
# GDS. Vias keep the geometry that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

output_layout = pya.Layout()
output_layout.dbu = layout.dbu
output_top = output_layout.create_cell(top)
output_top.copy_tree(top_cell)

# A macro with no layout in the kit stays an empty cell, a black box that
# sign-off takes as its LEF pins. Any other empty cell is an error.
black_box = re.compile(black_boxes)
errors = 0
for cell in output_layout.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if black_box.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: {cell.name} has no layout in {gds}")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"stream_gds: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
output_layout.write(output)
print(f"stream_gds: wrote {output}")
