#!/usr/bin/env python3
# Chip pinout against the layout

# Reads the pad cells from the chip's DEF and the pinout table from the
# integration notes, and compares every pad's side, order index on its side,
# centre along its side and cell. Signal pads are matched by name and supply
# pads by their place on the side. Fails on any difference, on a pad that
# only one of the two holds, and on an input that it cannot read.

import argparse
import os
import re
import sys

SIDES = ("north", "east", "south", "west")
SUPPLY_NAMES = {"VDD", "VSS", "IOVDD", "IOVSS"}
PAD_MASTER = re.compile(r"^sg13g2_IOPad\w*$")
BOND_PAD_PREFIX = "IO_BOND_"
CENTRE_TOLERANCE_UM = 0.0005
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|SHIELD|NOSHIELD|SUBNET|VPIN)\b")


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def number_text(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text


# Layout
# --------------------------------------------------------------------------

def read_lef_sizes(path):
    # Return {master: (width, height)} in um from a LEF
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read the pad LEF {path}: {error}")
    sizes = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not any(PAD_MASTER.match(name) for name in sizes):
        raise InputError(f"no sg13g2_IOPad cell with a SIZE in {path}")
    return sizes


def connections(header):
    # The (instance pin) pairs of a net statement's head
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)


def read_def(path):
    # Return the die, the units, the pad and bond pad components and the
    # connections of every net
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read the layout {path}: {error}")
    units = None
    die = None
    pads = {}
    bond_pads = {}
    net_pins = {}
    pin_to_net = {}
    net_use = {}
    section = None
    header = None
    header_open = False
    net_name = None
    line_count = 0

    def close_net():
        # Connections stand ahead of the first option, the use among the
        # options ahead of the wiring
        head = re.split(r"\s\+\s", header + " ", maxsplit=1)[0]
        for instance, pin in connections(head):
            if instance == "PIN":
                net_pins.setdefault(net_name, []).append(pin)
            elif instance != "*":
                pin_to_net[(instance, pin)] = net_name
        use = re.search(r"\+\s+USE\s+(\w+)", header)
        if use:
            net_use[net_name] = use.group(1)

    with stream:
        for line in stream:
            line_count += 1
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise InputError(f"{path}: a DIEAREA of {len(values) // 2} points, two expected")
                    die = values
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    section = "nets"
                continue
            if section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if PAD_MASTER.match(master):
                    pads[name] = (master, int(x), int(y), orient)
                elif master.startswith("bondpad"):
                    bond_pads[name] = (master, int(x), int(y), orient)
                continue
            # Net statements: the head runs from "- NAME" to the first "+" or ";"
            if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                if header is not None:
                    close_net()
                header = None
                header_open = False
                section = None
                continue
            if text.startswith("- "):
                if header is not None:
                    close_net()
                net_name = text.split()[1]
                header = ""
                header_open = True
            if header_open:
                wiring = WIRING.search(text)
                header += " " + (text[:wiring.start()] if wiring else text)
                if wiring or ";" in text:
                    header_open = False
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA in {line_count} lines, is it a DEF?")
    if not pads:
        raise InputError(f"{path}: no sg13g2_IOPad cell among the components")
    return units, die, pads, bond_pads, net_pins, pin_to_net, net_use


def layout_pads(def_path, lef_path):
    print(f"reading the pad cell sizes from {lef_path}", flush=True)
    sizes = read_lef_sizes(lef_path)
    print(f"reading the layout {def_path}", flush=True)
    units, die, pads, bond_pads, net_pins, pin_to_net, net_use = read_def(def_path)
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in die)
    print(f"die ({number_text(die_x0)}, {number_text(die_y0)}) to ({number_text(die_x1)}, {number_text(die_y1)}) um, "
          f"{len(pads)} pad cells, {len(bond_pads)} bond pads", flush=True)

    found = []
    for instance, (master, x, y, orient) in sorted(pads.items()):
        if master not in sizes:
            raise InputError(f"pad {instance}: no SIZE for {master} in {lef_path}")
        width, height = sizes[master]
        if orient in ("N", "S", "FN", "FS"):
            dx, dy = width, height
        else:
            dx, dy = height, width
        centre_x = x / units + dx / 2
        centre_y = y / units + dy / 2
        distances = {
            "west": centre_x - die_x0,
            "east": die_x1 - centre_x,
            "south": centre_y - die_y0,
            "north": die_y1 - centre_y,
        }
        side = min(distances, key=distances.get)
        along = centre_y if side in ("west", "east") else centre_x

        # The pad's net: on its own pad pin, or else on the bond pad over it
        net = pin_to_net.get((instance, "pad"))
        if net is None:
            bond = BOND_PAD_PREFIX + instance
            if bond not in bond_pads:
                raise InputError(f"pad {instance} ({master}): no net on its pad pin and no bond pad {bond}")
            net = pin_to_net.get((bond, "pad"))
            if net is None:
                raise InputError(f"pad {instance} ({master}): its bond pad {bond} is on no net")
        ports = net_pins.get(net, [])
        name = ports[0] if len(ports) == 1 else net
        if len(ports) > 1 and net not in ports:
            raise InputError(f"pad {instance}: net {net} has the ports {ports}")
        supply = net_use.get(net) in ("POWER", "GROUND") or name in SUPPLY_NAMES
        found.append({"name": name, "side": side, "centre": along, "cell": master,
                      "supply": supply, "where": instance})

    # Order index along each side: south to north, west to east
    for side in SIDES:
        on_side = sorted((pad for pad in found if pad["side"] == side), key=lambda pad: pad["centre"])
        for index, pad in enumerate(on_side):
            pad["index"] = index
    counts = ", ".join(f"{side} {sum(pad['side'] == side for pad in found)}" for side in SIDES)
    supplies = sum(pad["supply"] for pad in found)
    print(f"layout: {len(found)} pads, {len(found) - supplies} signal and {supplies} supply; {counts}", flush=True)
    return found


# Table
# --------------------------------------------------------------------------

def plain(cell):
    return re.sub(r"``(.*?)``", r"\1", cell).strip()


def simple_tables(lines):
    # Yield (first line number, rows) for every simple table
    border = re.compile(r"^=+( +=+)+\s*$")
    number = 0
    while number < len(lines):
        if not border.match(lines[number]):
            number += 1
            continue
        start = number
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[number])]
        borders = [number]
        rows = []
        number += 1
        while number < len(lines):
            line = lines[number]
            if border.match(line):
                borders.append(number)
                if len(borders) == 3:
                    break
            elif line.strip():
                cells = []
                for column, (begin, end) in enumerate(spans):
                    stop = spans[column + 1][0] if column + 1 < len(spans) else len(line)
                    cells.append(line[begin:stop].strip())
                rows.append((number + 1, cells))
            number += 1
        number += 1
        if len(borders) == 3 and rows:
            yield start + 1, rows


def list_tables(lines):
    # Yield (first line number, rows) for every list-table
    number = 0
    while number < len(lines):
        if not lines[number].strip().startswith(".. list-table::"):
            number += 1
            continue
        start = number
        number += 1
        rows = []
        while number < len(lines) and (not lines[number].strip() or lines[number].startswith(" ")):
            line = lines[number]
            row = re.match(r"^\s*\* - (.*)$", line)
            cell = re.match(r"^\s*- (.*)$", line)
            if row:
                rows.append((number + 1, [row.group(1).strip()]))
            elif cell and rows:
                rows[-1][1].append(cell.group(1).strip())
            elif rows and line.strip() and not line.strip().startswith(":"):
                rows[-1][1][-1] += " " + line.strip()
            number += 1
        if rows:
            yield start + 1, rows


def column_of(header, words):
    for column, title in enumerate(header):
        if any(word in title.lower() for word in words):
            return column
    return None


def table_pads(path):
    print(f"reading the pinout table of {path}", flush=True)
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the table {path}: {error}")

    # The one table whose head names the pad, side, index, centre and cell
    wanted = {"pad": ("pad",), "side": ("side",), "index": ("index",), "centre": ("centre", "center"),
              "cell": ("cell",)}
    tables = []
    for line_number, rows in list(simple_tables(lines)) + list(list_tables(lines)):
        header = rows[0][1]
        columns = {key: column_of(header, words) for key, words in wanted.items()}
        if columns["pad"] is not None and columns["side"] is not None and columns["cell"] is not None:
            tables.append((line_number, rows, columns))
    if not tables:
        raise InputError(f"{path}: no table with Pad, Side and Cell columns")
    if len(tables) > 1:
        raise InputError(f"{path}: {len(tables)} pinout tables, at lines {', '.join(str(table[0]) for table in tables)}")
    line_number, rows, columns = tables[0]
    missing = [key for key, column in columns.items() if column is None]
    if missing:
        raise InputError(f"{path}:{line_number}: the pinout table has no {' or '.join(missing)} column")
    print(f"table at line {line_number}: {len(rows) - 1} rows, columns {', '.join(rows[0][1])}", flush=True)

    found = []
    for row_line, cells in rows[1:]:
        if len(cells) < len(rows[0][1]):
            raise InputError(f"{path}:{row_line}: {len(cells)} cells, {len(rows[0][1])} expected")
        name = plain(cells[columns["pad"]])
        side = plain(cells[columns["side"]]).lower()
        index_text = plain(cells[columns["index"]])
        centre_text = plain(cells[columns["centre"]]).replace(",", "")
        cell = plain(cells[columns["cell"]])
        if side not in SIDES:
            raise InputError(f"{path}:{row_line}: side '{side}' is not one of {', '.join(SIDES)}")
        if not re.fullmatch(r"\d+", index_text):
            raise InputError(f"{path}:{row_line}: index '{index_text}' is not a whole number")
        try:
            centre = float(centre_text)
        except ValueError:
            raise InputError(f"{path}:{row_line}: centre '{centre_text}' is not a number")
        if not name or not cell:
            raise InputError(f"{path}:{row_line}: an empty pad or cell")
        found.append({"name": name, "side": side, "index": int(index_text), "centre": centre, "cell": cell,
                      "supply": name in SUPPLY_NAMES, "where": f"line {row_line}"})
    counts = ", ".join(f"{side} {sum(pad['side'] == side for pad in found)}" for side in SIDES)
    supplies = sum(pad["supply"] for pad in found)
    print(f"table: {len(found)} pads, {len(found) - supplies} signal and {supplies} supply; {counts}", flush=True)
    return found


# Comparison
# --------------------------------------------------------------------------

def place(pad):
    return f"{pad['side']} {pad['index']} at {number_text(pad['centre'])} um"


def compare(layout, table, supply_names):
    for pad in table:
        pad["supply"] = pad["name"] in supply_names
    differences = []

    # Each place and each signal name once on either side
    for source, pads in (("layout", layout), ("table", table)):
        seen = {}
        for pad in pads:
            slot = (pad["side"], pad["index"])
            if slot in seen:
                differences.append(f"{source}: {pad['name']} ({pad['where']}) and {seen[slot]['name']} "
                                   f"({seen[slot]['where']}) both at {pad['side']} {pad['index']}")
            seen[slot] = pad
        names = {}
        for pad in pads:
            if pad["supply"]:
                continue
            if pad["name"] in names:
                differences.append(f"{source}: {pad['name']} twice ({names[pad['name']]['where']}, {pad['where']})")
            names[pad["name"]] = pad

    # Rows of a side in the order of their index, as the layout has them
    for side in SIDES:
        indices = [pad["index"] for pad in table if pad["side"] == side]
        if indices != sorted(indices):
            differences.append(f"table: the {side} rows are not in the order of their index ({' '.join(map(str, indices))})")

    # Signal pads by name
    table_signals = {pad["name"]: pad for pad in table if not pad["supply"]}
    layout_signals = {pad["name"]: pad for pad in layout if not pad["supply"]}
    for name, pad in sorted(layout_signals.items()):
        row = table_signals.get(name)
        if row is None:
            differences.append(f"{name}: in the layout at {place(pad)}, not in the table")
            continue
        if (row["side"], row["index"]) != (pad["side"], pad["index"]) or \
                abs(row["centre"] - pad["centre"]) > CENTRE_TOLERANCE_UM:
            differences.append(f"{name}: table {place(row)} ({row['where']}), layout {place(pad)}")
        if row["cell"] != pad["cell"]:
            differences.append(f"{name}: table cell {row['cell']} ({row['where']}), layout {pad['cell']}")
    for name, row in sorted(table_signals.items()):
        if name not in layout_signals:
            differences.append(f"{name}: in the table at {place(row)} ({row['where']}), not in the layout")

    # Supply pads by place
    table_slots = {(pad["side"], pad["index"]): pad for pad in table}
    layout_slots = {(pad["side"], pad["index"]): pad for pad in layout}
    for slot, pad in sorted(layout_slots.items()):
        if not pad["supply"]:
            continue
        row = table_slots.get(slot)
        if row is None or not row["supply"]:
            held = f"{row['name']} ({row['where']})" if row else "no row"
            differences.append(f"{pad['name']}: in the layout at {place(pad)}, the table has {held} there")
            continue
        if row["name"] != pad["name"]:
            differences.append(f"{slot[0]} {slot[1]}: table {row['name']} ({row['where']}), layout {pad['name']}")
        if abs(row["centre"] - pad["centre"]) > CENTRE_TOLERANCE_UM:
            differences.append(f"{row['name']} at {slot[0]} {slot[1]}: table centre {number_text(row['centre'])} um "
                               f"({row['where']}), layout {number_text(pad['centre'])} um")
        if row["cell"] != pad["cell"]:
            differences.append(f"{row['name']} at {slot[0]} {slot[1]}: table cell {row['cell']} ({row['where']}), "
                               f"layout {pad['cell']}")
    for slot, row in sorted(table_slots.items()):
        if not row["supply"]:
            continue
        pad = layout_slots.get(slot)
        if pad is None or not pad["supply"]:
            held = f"{pad['name']} ({pad['where']})" if pad else "no pad"
            differences.append(f"{row['name']}: in the table at {place(row)} ({row['where']}), "
                               f"the layout has {held} there")
    return differences


def print_table(layout):
    # The layout's pads as a simple table, in the notes' order of sides
    rows = [("Pad", "Side", "Index", "Centre (um)", "Cell")]
    for side in ("west", "north", "east", "south"):
        for pad in sorted((pad for pad in layout if pad["side"] == side), key=lambda pad: pad["index"]):
            name = pad["name"] if pad["supply"] else f"``{pad['name']}``"
            rows.append((name, side, str(pad["index"]), f"{pad['centre']:,.2f}", f"``{pad['cell']}``"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    border = " ".join("=" * width for width in widths)
    print(border)
    for number, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(border)
    print(border)


def main():
    parser = argparse.ArgumentParser(description="compare the chip pinout table with the pads of the layout")
    parser.add_argument("table", help="reStructuredText file with the pinout table (doc/integration.rst)")
    parser.add_argument("--def", dest="def_path", required=True, help="the chip's final DEF")
    default_lef = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"),
                               "lef", "sg13g2_io.lef")
    parser.add_argument("--lef", default=default_lef, help="LEF of the pad cells (default %(default)s)")
    parser.add_argument("--print-table", action="store_true",
                        help="print the layout's pinout as a table for the notes and compare nothing")
    arguments = parser.parse_args()

    try:
        layout = layout_pads(arguments.def_path, arguments.lef)
        if arguments.print_table:
            print_table(layout)
            return
        table = table_pads(arguments.table)
    except InputError as error:
        fail(str(error))

    supply_names = SUPPLY_NAMES | {pad["name"] for pad in layout if pad["supply"]}
    print("comparing side, index, centre and cell of every pad", flush=True)
    differences = compare(layout, table, supply_names)
    for side in SIDES:
        names = [pad["name"] for pad in sorted(layout, key=lambda pad: pad["centre"]) if pad["side"] == side]
        print(f"  layout {side:5}: {' '.join(names)}", flush=True)
    if differences:
        for difference in differences:
            print(f"  DIFF {difference}", flush=True)
        fail(f"{len(differences)} differences between {arguments.table} and {arguments.def_path}")
    print(f"PASS: all {len(layout)} pads of the layout agree with the table", flush=True)


if __name__ == "__main__":
    main()
