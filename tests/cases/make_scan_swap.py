#!/usr/bin/env python3
# Block netlist with two chains crossed

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_flush import BLOCK, KIT, Tracer, escaped, read_directions, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="swap the scan inputs of one flop in each chain of the block")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--depths", type=int, nargs=2, default=(100, 400),
                        help="positions of the two flops, counted from each chain's input")
    arguments = parser.parse_args()

    # Find the two flops by tracing the chains
    cells = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    tracer = Tracer(read_netlist(arguments.netlist, BLOCK), read_directions([cells, arguments.netlist]))
    chosen = []
    for segment, depth in enumerate(arguments.depths):
        items = tracer.trace(f"scan_out[{segment}]")[3]
        chosen.append(items[depth])
        print(f"chain {segment}: flop {depth} of {len(items)} is {items[depth]}")

    # Swap their SCD connections in a copy of the text
    with open(arguments.netlist) as handle:
        text = handle.read()
    spans = []
    for name in chosen:
        instance = re.search(r"sg13g2_sdf\w+\s+" + re.escape(escaped(name)) + r"\s*\((.*?)\);", text, re.S)
        connection = re.search(r"\.SCD\(([^()]*)\)", instance[0])
        start = instance.start() + connection.start(1)
        spans.append((start, start + len(connection[1]), connection[1]))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.output} with the scan inputs of {chosen[0]} and {chosen[1]} swapped")


if __name__ == "__main__":
    main()
