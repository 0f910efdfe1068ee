"""Front-end fill of the chip layout"""

import sys
import time

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
started = time.time()

# Fill shapes by layer: drawn layer, fill size (um), gap between fill
# shapes, and clearance to the layer's own shapes. The kit's filler script
# fills the metals; Activ is filled here in squares of the kit's size,
# outside every cell, because the kit's own Activ fill takes hours on this
# die. Each square is crossed by a GatPoly bar with 0.3 um end caps, which
# stays 2 um from every cell outline, clear of the cells' GatPoly,
# contacts, implants and NWell by more than the 1.1 um of GFil.d and
# GFil.e.
FILL = [
    ("Activ", (1, 0), (3.4, 3.4), 1.6, 1.1),
]
GATPOLY_BAR = (4.0, 2.4)
FILL_DATATYPE = 22
SEAL_ROOM = 75.0
OUTLINE_ROOM = 1.5

layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


# Collect the outlines of the cells, leaving out vias, the seal ring and
# the kit's metal fill
die = top.bbox()
inner = db.Region(die.enlarged(-um(SEAL_ROOM), -um(SEAL_ROOM)))
outlines = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    box = inst.bbox()
    if name.startswith("VIA_") or ("FILL" in name.upper() and not name.startswith("sg13g2_")) \
            or box.area() > die.area() / 2:
        continue
    outlines.insert(box)
outlines.merge()
print(f"fill: {top.name}, die {die.width() * layout.dbu:.1f} um, {outlines.count()} outline parts")

# Fill each layer in the room left by its own shapes and the outlines
for name, (layer, datatype), (width, height), gap, clearance in FILL:
    drawn = layout.find_layer(layer, datatype)
    shapes = db.Region(top.begin_shapes_rec(drawn)) if drawn is not None else db.Region()
    room = inner - outlines.sized(um(OUTLINE_ROOM)) - shapes.sized(um(clearance))

    cell = layout.create_cell(f"fill_{name}")
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(
        db.Box(um(gap / 2), um(gap / 2), um(gap / 2 + width), um(gap / 2 + height)))
    bar_length, bar_width = GATPOLY_BAR
    cell.shapes(layout.layer(5, FILL_DATATYPE)).insert(
        db.Box(um((width + gap - bar_length) / 2), um((height + gap - bar_width) / 2),
               um((width + gap + bar_length) / 2), um((height + gap + bar_width) / 2)))
    pitch = db.Box(0, 0, um(width + gap), um(height + gap))
    top.fill_region(room, cell.cell_index(), pitch, die.p1)

    # Count what the fill cells, placed as arrays, add
    for fill_layer in (layer, 5):
        added = db.Region(top.begin_shapes_rec(layout.layer(fill_layer, FILL_DATATYPE)))
        print(f"fill: {fill_layer:3d}/{FILL_DATATYPE} {added.count():8d} shapes, "
              f"{added.area() * layout.dbu ** 2 / 1e6:.3f} mm2, {time.time() - started:.0f} s")

layout.write(target)
print(f"fill: wrote {target}")
