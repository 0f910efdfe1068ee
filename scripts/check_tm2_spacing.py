#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def edge_text(edge, dbu):
    return (f"({edge.p1.x * dbu:.3f}, {edge.p1.y * dbu:.3f})"
            f"-({edge.p2.x * dbu:.3f}, {edge.p2.y * dbu:.3f})")


def parallel_run(first, second):
    # Measure how far the two edges overlap along the first one
    direction = first.d()
    length = first.length()
    if length == 0:
        return 0.0
    start = ((second.p1.x - first.p1.x) * direction.x + (second.p1.y - first.p1.y) * direction.y) / length
    end = ((second.p2.x - first.p1.x) * direction.x + (second.p2.y - first.p1.y) * direction.y) / length
    low = max(0.0, min(start, end))
    high = min(length, max(start, end))
    return max(0.0, high - low)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR)")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has several")
    parser.add_argument("--limit", type=int, default=50, help="violations printed")
    arguments = parser.parse_args()

    # Read the layout
    print(f"reading {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f"{len(tops)} top cells, name one with --top")
        top = tops[0]
    dbu = layout.dbu
    print(f"top cell {top.name}, database unit {dbu} um")

    # Collect TopMetal2 through the whole hierarchy
    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is None:
        fail("no TopMetal2 layer (134/0) in the file")
    metal = db.Region(top.begin_shapes_rec(metal_index))
    metal.merge()
    if metal.is_empty():
        fail("no TopMetal2 shapes under the top cell")
    inductor_index = layout.find_layer(*INDUCTOR)
    inductor = db.Region()
    if inductor_index is not None:
        inductor = db.Region(top.begin_shapes_rec(inductor_index))
    print(f"TopMetal2: {metal.count()} merged polygons, {metal.area() * dbu * dbu:.0f} um2")

    # Keep the parts wider than the limit, as the kit's deck derives them
    half_width = int(round(WIDE_UM / 2 / dbu))
    wide = (metal - inductor).sized(-half_width).sized(half_width)
    print(f"lines wider than {WIDE_UM} um: {wide.count()} polygons")

    # Check spacing to the wide parts over the parallel run
    # Shielding is turned off because the wide copy of a line shields its own
    # edges, which hides every pair of two wide lines. Each such pair then
    # comes back once from either side, so pairs are kept once by their box.
    pairs = metal.separation_check(
        wide, int(round(SPACE_UM / dbu)), False, db.Region.Euclidian, None,
        int(round(RUN_UM / dbu)) + 1, None, False)
    violations = {}
    for pair in pairs.each():
        violations.setdefault(str(pair.bbox()), pair)
    count = len(violations)
    print(f"checked space below {SPACE_UM} um with a parallel run over {RUN_UM} um")
    for number, pair in enumerate(sorted(violations.values(), key=lambda item: (item.bbox().left, item.bbox().bottom))):
        if number >= arguments.limit:
            print(f"... {count - arguments.limit} more")
            break
        run = max(parallel_run(pair.first, pair.second), parallel_run(pair.second, pair.first)) * dbu
        print(f"violation TM2.bR {edge_text(pair.first, dbu)} to {edge_text(pair.second, dbu)}:"
              f" space {pair.distance() * dbu:.3f} um, run {run:.3f} um")

    if count:
        fail(f"{count} TopMetal2 spacing violations in {top.name}")
    print(f"PASS: TopMetal2 spacing clean in {top.name}")


if __name__ == "__main__":
    main()
