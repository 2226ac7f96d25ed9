# ============================================================================
# fill.py
# Activ and GatPoly fill outside every cell
# ============================================================================

# Run as: klayout -zz -r flow/fill.py, with FLOW_DIR set. Reads
# FLOW_DIR/final.gds and writes it back with the fill in the top cell.
#
# Sign-off takes no device layer over a cell, so the fill goes only where no
# instance lies: the keep-out, the macro halos, the margin between core and
# pads, and the band between pads and seal ring. The kit's own fill script
# also fills inside cells and ran for over half an hour here.

import os
import sys

import pya

flow_dir = os.environ["FLOW_DIR"]
path = os.path.join(flow_dir, "final.gds")

layout = pya.Layout()
layout.read(path)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


activ_filler = layout.layer(1, 22)
gatpoly_filler = layout.layer(5, 22)
edge_seal = layout.layer(39, 0)

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------

# Rules: Activ:filler 1.0 um from NWell and TRANS and 1.1 um from GatPoly
# and Cont; GatPoly:filler 1.1 um from Activ, GatPoly, Cont, pSD, NWell.
# Every device layer is inside a cell or the seal ring, so the fill keeps
# 1.5 um from every instance and 5 um inside the seal ring.
instance_margin = 1.2
seal_margin = 5.0

seal = pya.Region(top.begin_shapes_rec(edge_seal))
seal.merge()
if seal.is_empty():
    sys.exit("fill: no seal ring in the layout")
inside = seal.holes().sized(-um(seal_margin))

instances = pya.Region()
for inst in top.each_inst():
    instances.insert(inst.bbox())
instances.merge()
free = inside - instances.sized(um(instance_margin))

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# A tile of pitch p holds an Activ square of side a and, g beyond it, an L
# of GatPoly strips of width w (only the upright one where the other would
# be narrower than GFil.b allows). The strips keep 0.8 um from those of the
# next tiles (GFil.c), the squares 1.0 um from each other (AFil.b). The kit
# holds GatPoly:filler only to drawn Activ, so the strips may come close to
# the squares. Large tiles go first and small ones into what is left.
gatpoly_space = 0.8
gatpoly_width = 0.7
passes = [
    # pitch, square, gap, strip
    (4.8, 2.8, 0.1, 1.1),
    (2.6, 1.0, 0.1, 0.7),
]


def make_tile(name, pitch, square, gap, width):
    cell = layout.create_cell(name)
    reach = square + gap + width
    assert reach + gatpoly_space <= pitch + 1e-9
    cell.shapes(activ_filler).insert(pya.Box(0, 0, um(square), um(square)))
    cell.shapes(gatpoly_filler).insert(pya.Box(um(square + gap), 0, um(reach), um(reach)))
    if square + gap - gatpoly_space >= gatpoly_width:
        cell.shapes(gatpoly_filler).insert(
            pya.Box(0, um(square + gap), um(square + gap - gatpoly_space), um(reach)))
    return cell


tiles = []
remaining = free
for index, (pitch, square, gap, width) in enumerate(passes):
    tile = make_tile(f"FILL_TILE_{index}", pitch, square, gap, width)
    footprint = pya.Box(0, 0, um(pitch), um(pitch))
    left = pya.Region()
    top.fill_region(remaining, tile.cell_index(), footprint, None, left, pya.Vector(), None)
    tiles.append(tile.cell_index())
    remaining = left

# The tiles' shapes go flat into the top cell and the tile cells go.
count = 0
added = {}
for layer in (activ_filler, gatpoly_filler):
    shapes = pya.RecursiveShapeIterator(layout, top, layer)
    shapes.unselect_all_cells()
    shapes.select_cells(tiles)
    shapes.min_depth = 1
    region = pya.Region(shapes)
    top.shapes(layer).insert(region)
    added[layer] = region.area()
    if layer == activ_filler:
        count = region.count()
for index in tiles:
    layout.delete_cell(index)

area = layout.dbu * layout.dbu
die = top.bbox().area()
print(f"fill: {count} tiles in {free.area() * area / 1e6:.3f} mm2 of free area, "
      f"Activ +{100 * added[activ_filler] / die:.1f}%, GatPoly +{100 * added[gatpoly_filler] / die:.1f}% of the die")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(path, save)
