#!/usr/bin/env python3
# TopMetal2 spacing test layouts

import argparse
import os

import klayout.db as db

# Boxes in um, (x1, y1, x2, y2)
CLEAN_BOXES = [
    # two wide straps 6 um apart
    (0, 0, 300, 10), (0, 16, 300, 26),
    # a wide strap and a thin line 3 um apart for only 40 um
    (0, 100, 300, 110), (100, 113, 140, 115),
    # two 4 um lines 3 um apart, neither of them wide
    (0, 200, 300, 204), (0, 207, 300, 211),
]
VIOLATING_BOXES = [
    # a thin line 4 um beside a wide strap for 200 um
    (0, 300, 300, 310), (50, 314, 250, 316),
]
RING_BOXES = [
    # a ring of overlapping pieces with a wide strap 4.5 um inside it
    (0, 0, 120, 8), (0, 112, 120, 120), (0, 0, 8, 70), (0, 60, 8, 120), (112, 0, 120, 120),
    (12.5, 20, 19.5, 100),
]


def main():
    parser = argparse.ArgumentParser(description="write a TopMetal2 layout with and without TM2.bR violations")
    parser.add_argument("--out", default="build/checks/tm2")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for name in ("tm2_good", "tm2_bad"):
        layout = db.Layout()
        layout.dbu = 0.001
        metal = layout.layer(134, 0)
        top = layout.create_cell(name)
        boxes = CLEAN_BOXES + (VIOLATING_BOXES if name == "tm2_bad" else [])
        for box in boxes:
            top.shapes(metal).insert(db.DBox(*box))

        # Place the ring twice, the second copy turned by 90 degrees
        if name == "tm2_bad":
            ring = layout.create_cell("ring")
            for box in RING_BOXES:
                ring.shapes(metal).insert(db.DBox(*box))
            top.insert(db.DCellInstArray(ring.cell_index(), db.DTrans(db.DVector(400, 0))))
            top.insert(db.DCellInstArray(ring.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(700, 0))))

        path = os.path.join(arguments.out, f"{name}.gds")
        layout.write(path)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
