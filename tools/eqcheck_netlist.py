#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import fnmatch
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist, with scan-only ports and pins taken off.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[],
                        help="output port of the top that becomes an inner wire")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE/PIN",
                        help="input pin that is tied low on every instance whose name fits")
    parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN",
                        help="physical-only cell, such as a bond pad or filler, that is left out")
    parser.add_argument("--expand-pad", action="append", default=[], metavar="PATTERN",
                        help="signal pad cell that is written out as its driver and input")
    return parser.parse_args()


def find_module(text, top):
    match = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.MULTILINE)
    if not match:
        sys.exit("eqcheck_netlist: no module %s" % top)
    end = text.find("endmodule", match.end())
    return match.start(), end


def remove_port(body, port):
    # Drop the name from the port list
    header_end = body.index(";")
    header = body[:header_end]
    names = re.sub(r"\s", "", header[header.index("(") + 1:header.rindex(")")]).split(",")
    if port not in names:
        sys.exit("eqcheck_netlist: no port %s" % port)
    names.remove(port)
    header = header[:header.index("(") + 1] + ",\n    ".join(names) + ")"

    # Declare it as a wire
    rest = body[header_end:]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.MULTILINE)
    rest, count = declaration.subn(r"\1wire\2%s;" % port, rest)
    if count != 1:
        sys.exit("eqcheck_netlist: %s is not an output of the top" % port)
    print("eqcheck_netlist: output %s is now an inner wire" % port)
    return header + rest


def tie_pins(body, pattern, pin):
    # Tie the pin on every instance whose name fits the pattern
    head = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
    connection = re.compile(r"\.%s\s*\(((?:[^()]|\([^()]*\))*)\)" % re.escape(pin))
    pieces = []
    position = 0
    count = 0
    for match in head.finditer(body):
        name = match.group(1).strip().lstrip("\\")
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        end = body.index(";", match.end())
        cell = body[match.end():end]
        found = connection.search(cell)
        if not found:
            sys.exit("eqcheck_netlist: instance %s has no pin %s" % (name, pin))

        # Replace the connection with zeros of its width
        net = found.group(1).strip()
        width = len(net[1:-1].split(",")) if net.startswith("{") else 1
        zero = "%d'b%s" % (width, "0" * width)
        pieces.append(body[position:match.end()])
        pieces.append(cell[:found.start()] + ".%s(%s)" % (pin, zero) + cell[found.end():])
        position = end
        count += 1
        print("eqcheck_netlist: %s/%s tied to %s (was %s)" % (name, pin, zero, " ".join(net.split())))
    if count == 0:
        sys.exit("eqcheck_netlist: no instance fits %s" % pattern)
    pieces.append(body[position:])
    return "".join(pieces)


def drop_cells(body, pattern):
    # Leave out every instance of a cell whose name fits
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+ |[A-Za-z_][\w$]*)\s*\([^;]*\)\s*;\n?", re.MULTILINE)
    count = 0

    def replace(match):
        nonlocal count
        if match.group(1) in ("module", "assign") or not fnmatch.fnmatchcase(match.group(1), pattern):
            return match.group(0)
        count += 1
        return ""

    body = instance.sub(replace, body)
    print("eqcheck_netlist: %d instances of %s left out" % (count, pattern))
    return body


def expand_pads(body, pattern):
    # Write each pad as its driver onto the pad net and an assignment of the
    # pad net to its input, as the reference's pad models give them
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;", re.MULTILINE)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)")
    wires = []
    count = 0

    def replace(match):
        nonlocal count
        if match.group(1) == "module" or not fnmatch.fnmatchcase(match.group(1), pattern):
            return match.group(0)
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net + " " if net.startswith("\\") else net
                for pin, net in connection.findall(match.group(3)) if net}
        if "pad" not in pins:
            sys.exit("eqcheck_netlist: pad %s has no pad net" % name)
        count += 1
        lines = []
        if "c2p_en" in pins:
            disable = "\\%s.disable_driver " % name
            wires.append(" wire %s;" % disable)
            lines.append(" sg13g2_inv_1 \\%s.u_disable  (.A(%s), .Y(%s));" % (name, pins["c2p_en"], disable))
            lines.append(" sg13g2_ebufn_2 \\%s.u_driver  (.A(%s), .TE_B(%s), .Z(%s));"
                         % (name, pins["c2p"], disable, pins["pad"]))
        elif "c2p" in pins:
            lines.append(" assign %s = %s;" % (pins["pad"], pins["c2p"]))
        if "p2c" in pins:
            lines.append(" assign %s = %s;" % (pins["p2c"], pins["pad"]))
        return "\n".join(lines)

    body = instance.sub(replace, body)
    if count == 0:
        sys.exit("eqcheck_netlist: no pad fits %s" % pattern)

    # Declare the new wires after the header
    header_end = body.index(";") + 1
    print("eqcheck_netlist: %d pads of %s written out" % (count, pattern))
    return body[:header_end] + "\n" + "\n".join(wires) + body[header_end:]


def main():
    arguments = parse_arguments()
    with open(arguments.netlist) as source:
        text = source.read()

    start, end = find_module(text, arguments.top)
    body = text[start:end]
    for port in arguments.remove_port:
        body = remove_port(body, port)
    for item in arguments.tie:
        pattern, _, pin = item.rpartition("/")
        body = tie_pins(body, pattern, pin)
    for pattern in arguments.drop_cell:
        body = drop_cells(body, pattern)
    for pattern in arguments.expand_pad:
        body = expand_pads(body, pattern)

    with open(arguments.output, "w") as target:
        target.write(text[:start] + body + text[end:])
    print("eqcheck_netlist: wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
