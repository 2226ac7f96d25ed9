# ============================================================================
# fill_flatten.py
# Fill cells of the kit's fill script made flat
# ============================================================================

# Run as: klayout -zz -r flow/fill_flatten.py, with FLOW_DIR set. The kit's
# fill script places its fill as instances of small fill cells. Sign-off
# takes extra shapes only in the top cell, so the fill becomes shapes there.

import os
import sys

import pya

flow_dir = os.environ["FLOW_DIR"]

layout = pya.Layout()
layout.read(os.path.join(flow_dir, "filled.gds"))
if len(list(layout.top_cells())) != 1:
    sys.exit("fill_flatten: more than one top cell")
top = layout.top_cell()

fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]

# Shapes reached through fill cells only, one layer at a time.
for layer in layout.layer_indexes():
    shapes = pya.RecursiveShapeIterator(layout, top, layer)
    shapes.unselect_all_cells()
    shapes.select_cells(fill_cells)
    shapes.min_depth = 1
    region = pya.Region(shapes)
    if not region.is_empty():
        top.shapes(layer).insert(region)
        print(f"fill_flatten: {layout.get_info(layer)} {region.count()} shapes")

for index in fill_cells:
    layout.delete_cell(index)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(os.path.join(flow_dir, "final.gds"), save)
