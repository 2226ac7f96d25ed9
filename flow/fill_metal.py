# ============================================================================
# fill_metal.py
# Metal fill between the routed wires of the core
# ============================================================================

# Run as: klayout -zz -r flow/fill_metal.py, with FLOW_DIR and FILL_THREADS
# set. Reads FLOW_DIR/final.gds, after the kit's metal fill, and writes it
# back with more fill in the top cell.
#
# The kit's metal fill places squares of 1 and 3.5 um (4 um above Metal2) on
# a fixed grid, 1.5 to 2 um from every wire. Between the routed wires of the
# core that grid rarely meets a gap, so Metal2 to Metal4 stayed below 25% in
# the 800 um windows over the core (run signoff-02). This step takes the
# free area left beside the wires and cuts it into pieces instead.

import os
import re
import sys
import time

import pya

flow_dir = os.environ["FLOW_DIR"]
threads = int(os.environ.get("FILL_THREADS", "4"))
path = os.path.join(flow_dir, "final.gds")

start = time.time()
layout = pya.Layout()
layout.read(path)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Kit rules MFil.a1 (width 1.0), MFil.a2 (bounding box 5.0), MFil.b (space
# 0.42), MFil.c (space to metal 0.42) and MFil.d (space to TRANS 1.0).
fill_width = 1.0
fill_space = 0.42
trans_space = 1.0
cut_pitch = 5.0

# Each layer keeps its own space to the wires and its own width of the cuts
# between pieces. The fill of Metal3 and Metal4 keeps further from the wires,
# and Metal5, which passed without it, gets wide cuts, so that no layer comes
# near the global limit of 60% (Mn.k).
layers = [
    # name,   layer, space to wires, cut
    ("Metal2", 10,   0.42,           0.42),
    ("Metal3", 30,   0.60,           0.42),
    ("Metal4", 50,   0.60,           0.42),
    ("Metal5", 67,   1.00,           2.00),
]

# ----------------------------------------------------------------------------
# Blocked area
# ----------------------------------------------------------------------------

edge_seal = layout.find_layer(39, 0)
if edge_seal is None:
    sys.exit("fill_metal: no seal ring in the layout")
seal = pya.Region(top.begin_shapes_rec(edge_seal))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    sys.exit("fill_metal: the seal ring encloses nothing")

# Macros and pad cells keep their own metal, so only the standard cells (the
# kit's names in lower case) and the open area get fill here.
hard = pya.Region()
for inst in top.each_inst():
    if not re.match(r"sg13g2_[a-z]", inst.cell.name):
        hard.insert(inst.bbox())
hard.merge()
if hard.is_empty():
    sys.exit("fill_metal: no macro or pad in the layout")


def shapes(layer_number, datatype):
    index = layout.find_layer(layer_number, datatype)
    region = pya.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec(index))
    return region


trans = shapes(26, 0)
no_metal_fill = shapes(160, 0)

# Cuts on a grid of cut_pitch keep every piece inside a box of cut_pitch less
# the cut.
die = top.bbox()


def grid_cuts(width):
    cuts = pya.Region()
    for x in range(0, die.right + um(cut_pitch), um(cut_pitch)):
        cuts.insert(pya.Box(x, die.bottom, x + um(width), die.top))
    for y in range(0, die.top + um(cut_pitch), um(cut_pitch)):
        cuts.insert(pya.Box(die.left, y, die.right, y + um(width)))
    return cuts


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each tile is a whole number of cut pitches from the origin, so that a piece
# never crosses a tile edge and the clipped output stays whole. Where the
# free area narrows below the fill width between two wide parts, the opening
# leaves two pieces closer than MFil.b allows, so every piece that breaks the
# space or width rule is dropped.
half = um(fill_width / 2)
script = (
    f"var blocked = wires.sized({{space}}) + filler.sized({um(fill_space)}) + trans.sized({um(trans_space)}) "
    f"+ trans + nofill + slit + nomet + hard; "
    f"var free = (inside & _tile.sized({um(2 * cut_pitch)})) - blocked; "
    f"var wide = free.sized(-{half}).sized({half}); "
    f"var pieces = (wide - cuts).sized(-{half}).sized({half}); "
    f"var faults = pieces.space_check({um(fill_space)}).polygons(1) + pieces.width_check({um(fill_width)}).polygons(1); "
    f"_output(fill, pieces - pieces.interacting(faults))"
)

total = {}
for name, number, space, cut in layers:
    step = time.time()
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(50 * cut_pitch, 50 * cut_pitch)
    processor.tile_origin(0, 0)
    processor.tile_border(2 * cut_pitch, 2 * cut_pitch)
    # The processor holds no reference to its inputs, so they are kept here.
    inputs = {"wires": shapes(number, 0), "filler": shapes(number, 22), "nofill": shapes(number, 23),
              "slit": shapes(number, 24), "trans": trans, "nomet": no_metal_fill, "hard": hard,
              "inside": inside, "cuts": grid_cuts(cut)}
    for variable, region in inputs.items():
        processor.input(variable, region)
    fill = pya.Region()
    processor.output("fill", fill)
    processor.queue(script.replace("{space}", str(um(space))))
    processor.execute(f"fill {name}")

    big = fill.with_bbox_max(um(cut_pitch), None).count()
    if big:
        sys.exit(f"fill_metal: {name} has {big} pieces over {cut_pitch} um")
    top.shapes(layout.layer(number, 22)).insert(fill)
    total[name] = fill.area() * dbu * dbu
    print(f"fill_metal: {name} {fill.count()} pieces, +{100 * total[name] / top.dbbox().area():.2f}% "
          f"of the die in {time.time() - step:.0f} s", flush=True)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(path, save)
print(f"fill_metal: wrote {path} in {time.time() - start:.0f} s")
