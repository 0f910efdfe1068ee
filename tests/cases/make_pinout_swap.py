#!/usr/bin/env python3
# Pinout table with two rows swapped

# Copies the integration notes and exchanges the pads of two rows of the
# pinout table: each row keeps its side, index and centre, and takes the
# other row's pad and cell, as if the two pads had been written in each
# other's place. By default spi_sck and spi_miso, which stand side by side.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="swap two rows of the pinout table")
    parser.add_argument("notes", help="the integration notes (doc/integration.rst)")
    parser.add_argument("out", help="the copy to write")
    parser.add_argument("--pads", nargs=2, default=["spi_sck", "spi_miso"], metavar="PAD")
    arguments = parser.parse_args()

    with open(arguments.notes) as stream:
        lines = stream.read().split("\n")

    # The simple table whose head names Pad and Cell
    border = re.compile(r"^=+( +=+)+\s*$")
    for number, line in enumerate(lines):
        if border.match(line) and number + 1 < len(lines) and re.match(r"^Pad\s", lines[number + 1]) \
                and "Cell" in lines[number + 1]:
            break
    else:
        sys.exit(f"no pinout table in {arguments.notes}")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[number])]
    head = lines[number + 1]
    cell_column = [head[begin:].split()[0] if head[begin:].strip() else "" for begin, _ in spans].index("Cell")

    # Find the two rows
    rows = {}
    for row in range(number + 3, len(lines)):
        if border.match(lines[row]):
            break
        name = lines[row][spans[0][0]:spans[1][0]].strip().strip("`")
        if name in arguments.pads:
            rows[name] = row
    missing = [pad for pad in arguments.pads if pad not in rows]
    if missing:
        sys.exit(f"no row for {', '.join(missing)} in the pinout table of {arguments.notes}")

    # Exchange the pad and cell columns
    def columns(line):
        cells = []
        for index, (begin, _) in enumerate(spans):
            stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
            cells.append(line[begin:stop])
        return cells

    first, second = (columns(lines[rows[pad]]) for pad in arguments.pads)
    for index in (0, cell_column):
        first[index], second[index] = second[index], first[index]
    lines[rows[arguments.pads[0]]] = "".join(first).rstrip()
    lines[rows[arguments.pads[1]]] = "".join(second).rstrip()
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"swapped the pads of lines {rows[arguments.pads[0]] + 1} and {rows[arguments.pads[1]] + 1} "
          f"({' and '.join(arguments.pads)}) into {arguments.out}")


if __name__ == "__main__":
    main()
