#!/usr/bin/env python3
# ============================================================================
# antenna_long_metal3.py
# Inverter input on a long Metal3 wire
# ============================================================================

# expect: FAIL.*Ant\.b_Metal3

import argparse
import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers and sizes (um)
# ----------------------------------------------------------------------------

METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)

CELL      = "sg13g2_inv_1"
VIA_SIZE  = 0.19
PAD_SIZE  = 0.30
WIRE      = 0.20

# Against the 0.24 um2 gate of the inverter, the long wire gives a metal
# ratio near 500 and the short one near 10.
LONG      = 600.0
SHORT     = 10.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="antenna_case")
    parser.add_argument("--clean", action="store_true", help="short wire that must pass")
    parser.add_argument("--length", type=float, help="Metal3 wire length in um")
    args = parser.parse_args()
    length = args.length or (SHORT if args.clean else LONG)

    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    library = os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")

    # Kit inverter
    layout = db.Layout()
    layout.read(library)
    inverter = layout.cell(CELL)
    if inverter is None:
        sys.exit(f"{CELL} is not in {library}")
    pin = pin_box(layout, inverter, "A")

    # Top cell
    top = layout.create_cell(args.top)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
    x, y = pin.center().x, pin.center().y

    # Stacked vias on the pin
    for layer, size in ((VIA1, VIA_SIZE), (METAL2, PAD_SIZE), (VIA2, VIA_SIZE), (METAL3, PAD_SIZE)):
        top.shapes(layout.layer(*layer)).insert(square(x, y, size))

    # Metal3 wire with no diode
    top.shapes(layout.layer(*METAL3)).insert(db.DBox(x, y - WIRE / 2, x + length, y + WIRE / 2))

    # Keep only the top and the inverter
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in (top.cell_index(), inverter.cell_index()):
            layout.delete_cell(cell.cell_index())

    layout.write(args.gds)
    print(f"{args.gds}: {CELL} input on {length:g} um of Metal3")


def pin_box(layout, cell, name):
    metal1 = layout.layer(*METAL1)
    label = layout.find_layer(8, 25)
    if label is None:
        sys.exit(f"{cell.name} has no Metal1 text layer")
    for text in cell.shapes(label).each():
        if text.is_text() and text.text_string == name:
            point = db.DPoint(text.dtext.x, text.dtext.y)
            for shape in cell.shapes(metal1).each():
                box = shape.dpolygon.bbox()
                if box.contains(point):
                    return box
    sys.exit(f"{cell.name} has no Metal1 shape under pin {name}")


def square(x, y, size):
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


if __name__ == "__main__":
    main()
