#!/usr/bin/env python3
# Antenna test layouts

import argparse
import os

import klayout.db as db

METAL2 = (10, 0)
METAL3 = (30, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)

# Boxes in um, on an sg13g2_inv_1 at the origin (input gate area 0.2418 um2)
# and an sg13g2_antennanp at x = 2.0
INPUT_VIA = (0.37, 1.59, 0.56, 1.78)
SMALL_PLATE = (-10.0, 0.7, 0.6, 2.7)
LARGE_PLATE = (-100.0, 0.7, 0.6, 2.7)
DIODE_VIA = (2.41, 1.59, 2.60, 1.78)
DIODE_ISLAND = (2.30, 1.45, 2.70, 1.90)
BRIDGE = (0.30, 1.45, 2.70, 1.90)

# Layouts: the plate, and whether the diode joins the input on Metal3
CASES = {
    "antenna_good": (SMALL_PLATE, False),
    "antenna_bad": (LARGE_PLATE, False),
    "antenna_late_diode": (LARGE_PLATE, True),
}


def box(cell, layout, layer, corners):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(*corners))


def main():
    parser = argparse.ArgumentParser(description="write inverters whose input carries a Metal2 plate, with and without a late diode")
    parser.add_argument("--cells", required=True, help="the kit's standard cell GDS")
    parser.add_argument("--out", default="build/checks/antenna_cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for name, (plate, late_diode) in CASES.items():
        layout = db.Layout()
        layout.read(arguments.cells)
        top = layout.create_cell(name)
        top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans()))

        # Join the plate to the input through one via
        box(top, layout, VIA1, INPUT_VIA)
        box(top, layout, METAL2, plate)

        # Join a diode to the input only on Metal3
        if late_diode:
            diode = layout.cell("sg13g2_antennanp")
            top.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point(2000, 0))))
            box(top, layout, VIA1, DIODE_VIA)
            box(top, layout, METAL2, DIODE_ISLAND)
            box(top, layout, VIA2, DIODE_VIA)
            box(top, layout, VIA2, INPUT_VIA)
            box(top, layout, METAL3, BRIDGE)

        path = os.path.join(arguments.out, name + ".gds")
        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        layout.write(path, options)
        print(f"antenna case: wrote {path}")


if __name__ == "__main__":
    main()
