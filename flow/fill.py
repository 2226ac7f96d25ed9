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
# 1.2 um from every instance and 5 um inside the seal ring.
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

# A tile of pitch p holds an Activ rectangle of width a and, g beyond it, a
# GatPoly strip of width w, both p - 0.8 um high. The strips keep 0.8 um
# from those of the next tiles (GFil.c) and the rectangles more than 0.42 um
# (AFil.b). The kit holds GatPoly:filler only to drawn Activ, so the strips
# may come close to the rectangles. Large tiles go first and small ones into
# what is left. The large tile covers 45% of its area with Activ and 35%
# with GatPoly, against the global minimums of 35% (AFil.g) and 15% (GFil.g).
gatpoly_space = 0.8
passes = [
    # pitch, Activ, gap, GatPoly
    (4.8,    2.6,   0.1, 2.0),
    (2.6,    1.0,   0.1, 0.8),
]


def make_tile(name, pitch, activ, gap, strip):
    cell = layout.create_cell(name)
    height = pitch - gatpoly_space
    assert activ + gap + strip + gap <= pitch + 1e-9
    assert pitch - strip >= gatpoly_space
    cell.shapes(activ_filler).insert(pya.Box(0, 0, um(activ), um(height)))
    cell.shapes(gatpoly_filler).insert(pya.Box(um(activ + gap), 0, um(activ + gap + strip), um(height)))
    return cell


tiles = []
remaining = free
for index, (pitch, activ, gap, strip) in enumerate(passes):
    tile = make_tile(f"FILL_TILE_{index}", pitch, activ, gap, strip)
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
