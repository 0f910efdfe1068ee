#!/usr/bin/env python3
# BSDL description with two boundary cells swapped
#
# Copies the description and exchanges the entries of two cells in its
# BOUNDARY_REGISTER, keeping their numbers: the copy says that each cell
# sits where the other one is. By default these are the input cells of
# gpio[5] and gpio[4], two neighbouring pads of the west side.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="swap two boundary cells of a BSDL description")
    parser.add_argument("bsdl")
    parser.add_argument("output")
    parser.add_argument("--cells", type=int, nargs=2, default=(90, 93))
    arguments = parser.parse_args()
    with open(arguments.bsdl) as handle:
        text = handle.read()

    # One entry a line, as scripts/bsdl.py writes the register
    entries = {}
    for match in re.finditer(r'^(\s*")\s*(\d+)\s*(\(.*\))(, "\s*&|"\s*;)\s*$', text, re.M):
        entries[int(match[2])] = match
    first, second = arguments.cells
    for number in (first, second):
        if number not in entries:
            sys.exit(f"FAIL: no entry of cell {number} in {arguments.bsdl}")
    fields = {number: entries[number][3] for number in (first, second)}
    if fields[first] == fields[second]:
        sys.exit(f"FAIL: cells {first} and {second} are described alike")
    for number, other in ((first, second), (second, first)):
        match = entries[number]
        line = f"{match[1]}{str(number).rjust(3)} {fields[other]}{match[4]}"
        text = text.replace(match[0], line, 1)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{arguments.output}: cell {first} is {fields[second]}, cell {second} is {fields[first]}")


if __name__ == "__main__":
    main()
