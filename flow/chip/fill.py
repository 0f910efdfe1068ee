"""Front-end and metal fill of the chip layout"""

import multiprocessing
import sys
import time

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
threads = int(sys.argv[3]) if len(sys.argv) > 3 else 1
started = time.time()

# Front-end fill: Activ squares of the kit's size on a 5 um pitch, outside
# every cell, each crossed by a GatPoly bar with 0.3 um end caps. The kit's
# own Activ fill takes hours on this die. The bar stays 2 um from every
# cell outline, clear of the cells' GatPoly, contacts, implants and NWell
# by more than the 1.1 um of GFil.d and GFil.e.
ACTIV_SQUARE = 3.4
GATPOLY_BAR = (4.0, 2.4)
FRONT_PITCH = 5.0
ACTIV_CLEARANCE = 1.1

# Metal fill of the gaps that the kit's grid leaves, Metal2 to Metal5, in
# shapes of these sizes (um). Only 100 um tiles under 30% are filled,
# because filling the whole die took Metal5 to 60.8%, over the kit's
# global 60%.
METAL_LAYERS = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
METAL_TILE = 100.0
METAL_TARGET = 0.30
METAL_SHAPES = [(3.0, 3.0), (1.0, 3.0), (3.0, 1.0), (1.0, 1.0)]
METAL_PASSES = 3
METAL_SPACE = 0.42
METAL_WIDTH = 1.0
TRANS_CLEARANCE = 1.0

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
SEAL_ROOM = 75.0
OUTLINE_ROOM = 1.5
DBU = 0.001


def um(value):
    return int(round(value / DBU))


def shapes_of(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()


def report(name, region):
    print(f"fill: {name:9s} {region.count():8d} shapes, {region.area() * DBU ** 2 / 1e6:.3f} mm2, "
          f"{time.time() - started:.0f} s", flush=True)


def inner_area(top):
    return db.Region(top.bbox().enlarged(-um(SEAL_ROOM), -um(SEAL_ROOM)))


def fill_metal(metal):
    """Fill one metal layer of the source layout and return the fill boxes"""
    name, layer = metal
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    gap = um(METAL_SPACE)

    # Find the tiles under the target density
    sparse = db.Region()
    die = top.bbox()
    tile = um(METAL_TILE)
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            box = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            present = db.Region()
            for datatype in (0, FILL_DATATYPE):
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    present.insert(top.begin_shapes_rec_touching(index, box))
            if (present & db.Region(box)).area() < METAL_TARGET * box.area():
                sparse.insert(box)

    # Find the room clear of the layer's shapes, its fill and the kit's
    # fill exclusions
    taken = (shapes_of(layout, top, layer, 0) + shapes_of(layout, top, layer, FILL_DATATYPE)).sized(gap)
    room = (inner_area(top) & sparse) - taken - shapes_of(layout, top, 26, 0).sized(um(TRANS_CLEARANCE)) \
        - shapes_of(layout, top, 160, 0) - shapes_of(layout, top, layer, NOFILL_DATATYPE) \
        - shapes_of(layout, top, layer, SLIT_DATATYPE)

    # Place each shape size in turn, each pass with the best origin for
    # each part of the room, and drop the few shapes that two parts put
    # closer than the fill space
    added = db.Region()
    for width, height in METAL_SHAPES:
        shape = db.Box(0, 0, um(width), um(height))
        pattern = layout.create_cell("fill_pattern")
        pattern.shapes(layout.layer(layer, FILL_DATATYPE)).insert(shape)
        for attempt in range(METAL_PASSES):
            scratch = layout.create_cell("fill_scratch")
            scratch.fill_region(room, pattern.cell_index(), shape, db.Vector(shape.width() + gap, 0),
                                db.Vector(0, shape.height() + gap), None, None, db.Vector(), None, db.Box())
            placed = db.Region()
            placed.insert(scratch.begin_shapes_rec(layout.layer(layer, FILL_DATATYPE)))
            scratch.delete()
            placed -= placed.interacting(placed.space_check(gap).polygons(1))
            if placed.is_empty():
                break
            added += placed
            room -= placed.sized(gap)
        pattern.delete()

    # Check the fill against its own width and space rules
    narrow = added.width_check(um(METAL_WIDTH)).count()
    close = added.space_check(gap).count()
    if narrow or close:
        raise RuntimeError(f"{name} fill has {narrow} width and {close} space errors")
    report(name, added)
    boxes = [polygon.bbox() for polygon in added.each() if polygon.is_box()]
    if len(boxes) != added.count():
        raise RuntimeError(f"{name} fill has {added.count() - len(boxes)} shapes that are not boxes")
    return [(box.left, box.bottom, box.right, box.top) for box in boxes]


def main():
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    die = top.bbox()
    if abs(layout.dbu - DBU) > 1e-9:
        sys.exit(f"fill: database unit {layout.dbu} um, {DBU} um expected")

    # Collect the outlines of the cells, leaving out vias, the seal ring
    # and the kit's metal fill
    outlines = db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        box = inst.bbox()
        if name.startswith("VIA_") or ("FILL" in name.upper() and not name.startswith("sg13g2_")) \
                or box.area() > die.area() / 2:
            continue
        outlines.insert(box)
    outlines.merge()
    print(f"fill: {top.name}, die {die.width() * DBU:.1f} um, {outlines.count()} outline parts", flush=True)

    # Start the metal fill beside the front end
    pool = multiprocessing.Pool(min(threads, len(METAL_LAYERS)))
    metal_fill = pool.map_async(fill_metal, METAL_LAYERS)

    # Fill the front end away from the cells and Activ
    room = inner_area(top) - outlines.sized(um(OUTLINE_ROOM)) - shapes_of(layout, top, 1, 0).sized(um(ACTIV_CLEARANCE))
    margin = (FRONT_PITCH - ACTIV_SQUARE) / 2
    cell = layout.create_cell("fill_Activ")
    cell.shapes(layout.layer(1, FILL_DATATYPE)).insert(
        db.Box(um(margin), um(margin), um(margin + ACTIV_SQUARE), um(margin + ACTIV_SQUARE)))
    bar_length, bar_width = GATPOLY_BAR
    cell.shapes(layout.layer(5, FILL_DATATYPE)).insert(
        db.Box(um((FRONT_PITCH - bar_length) / 2), um((FRONT_PITCH - bar_width) / 2),
               um((FRONT_PITCH + bar_length) / 2), um((FRONT_PITCH + bar_width) / 2)))
    top.fill_region(room, cell.cell_index(), db.Box(0, 0, um(FRONT_PITCH), um(FRONT_PITCH)), die.p1)
    report("Activ", shapes_of(layout, top, 1, FILL_DATATYPE))
    report("GatPoly", shapes_of(layout, top, 5, FILL_DATATYPE))

    # Add the metal fill, each layer in a cell of its own
    for (name, layer), boxes in zip(METAL_LAYERS, metal_fill.get()):
        cell = layout.create_cell(f"fill_{name}")
        shapes = cell.shapes(layout.layer(layer, FILL_DATATYPE))
        for box in boxes:
            shapes.insert(db.Box(*box))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    pool.close()

    layout.write(target)
    print(f"fill: wrote {target}, {time.time() - started:.0f} s", flush=True)


if __name__ == "__main__":
    main()
