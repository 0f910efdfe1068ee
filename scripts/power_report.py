#!/usr/bin/env python3
# Power report of the three workloads

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBRARIES = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]
WORKLOADS = ("workload", "two_blocks", "idle")
WORKLOAD_TITLES = {"workload": "full load", "two_blocks": "two blocks", "idle": "idle"}
BLOCK_COUNT = 5
BANK_COUNT = 8
CLOCK_PERIOD_NS = 7.5
IDLE_LIMIT_PCT = 15.0
TWO_BLOCK_LIMIT_PCT = 45.0
GATED_TARGET_PCT = 90.0
IR_LIMIT_PCT = 2.0
IR_SCALE = 1.25
IR_BUDGET_PCT = {"udb_block": 0.4, "udb_chip": 1.2}
LEVEL_TITLES = {"udb_block": "block", "udb_chip": "chip"}

# Groups of the report, in the order of its table
BLOCKS = [f"block {index}" for index in range(BLOCK_COUNT)]
GROUPS = BLOCKS + ["engine", "banks", "GPIO", "channel", "SPI", "TAP and boundary scan", "MBIST",
                   "clock tree", "rest"]
GROUP_TITLES = {
    "engine": "engine (streams, arbiters, links, select, configuration, bank wrappers)",
    "banks": "banks (SRAM macros)",
    "clock tree": "clock tree above the root gates",
    "rest": "rest of the chip logic",
}
PADS = "pads"
TOP_CELL = "udb_chip"
BLOCK_CELL = "udb_block"
CLOCK_PAD = "u_pad_clk."
BUFFER_CELLS = r"sg13g2_(buf|inv|dlygate)"

# Groups by the RTL path that synthesis kept in a chip cell's name
NAME_GROUPS = [
    ("u_engine.", "engine"),
    ("u_gpio.", "GPIO"),
    ("u_channel.", "channel"),
    ("u_spi.", "SPI"),
    ("u_tap.", "TAP and boundary scan"),
    ("u_boundary_scan.", "TAP and boundary scan"),
    ("u_mbist.", "MBIST"),
    ("u_clock_reset.", "rest"),
    ("u_control.", "rest"),
    ("u_regfile.", "rest"),
]

# Pads stand outside every total, but pass their group on to the cells they drive
PAD_GROUPS = [
    ("g_gpio_pad[", "GPIO"),
    ("u_pad_spi_", "SPI"),
    ("u_pad_jtag_", "TAP and boundary scan"),
    ("u_pad_clk.", "clock tree"),
    ("u_pad_", "rest"),
    ("IO_BOND_", "rest"),
    ("g_core_supply[", "rest"),
    ("g_io_supply[", "rest"),
]


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_liberty(path, directions, clocks):
    # Take the direction of each pin and bus, and the clock pins, of every cell
    if not os.path.isfile(path):
        fail(f"missing Liberty {path}")
    depth = 0
    cell = None
    port = None
    port_depth = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match and depth == 1:
                cell = match[1]
                directions.setdefault(cell, {})
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match and cell and depth == 2:
                port = match[2]
                port_depth = depth + 1
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and port and depth == port_depth:
                directions[cell][port] = match[1]
            if re.match(r'\s*clock\s*:\s*"?true"?', line) and port and depth == port_depth:
                clocks.add((cell, port))
            depth += line.count("{") - line.count("}")
            if depth < port_depth:
                port = None
            if depth < 2:
                cell = None
    if depth != 0:
        fail(f"unbalanced braces in {path}")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def read_netlist(path, top, directions):
    # Read the ports of a module and the instances in it with their nets
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            names = re.sub(r"^\w+\s*(\[[^]]*\])?", "", statement)
            ports.update((net_name(name), keyword) for name in names.split(","))
            continue
        if keyword == "wire":
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"cannot read the statement '{statement[:80]}' of {path}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
            pins[pin] = [net_name(token) for token in expression.strip().strip("{}").split(",") if token.strip()]
        instances.append((net_name(match[2]), match[1], pins))
    return Netlist(path, ports, instances, directions)


class Netlist:
    # Pins of each instance, and drivers and loads of each net, in one module

    def __init__(self, path, ports, instances, directions):
        self.ports = ports
        self.cells = {}
        self.pins = {}
        self.directions = directions
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, cell, pins in instances:
            if cell not in directions:
                fail(f"no Liberty or module for {cell} ({name}) in {path}")
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, nets in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f"{cell} has no pin {pin} ({name}) in {path}")
                for net in nets:
                    if direction in ("output", "inout"):
                        self.drivers[net].append((name, pin))
                    if direction in ("input", "inout"):
                        self.loads[net].append((name, pin))

    def nets(self, name, direction):
        cell = self.cells[name]
        return [net for pin, nets in self.pins[name].items() if self.directions[cell][pin] == direction
                for net in nets]

    def clock_drivers(self, clocks, stop):
        # Walk back from every clock pin through buffers and inverters
        # Return the cells that drive clock nets and the nets that were reached.
        found = set()
        pending = [net for net, loads in self.loads.items()
                   if any((self.cells[load], pin) in clocks for load, pin in loads)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, _ in self.drivers[net]:
                if driver in stop or driver in found:
                    continue
                found.add(driver)
                if re.match(BUFFER_CELLS, self.cells[driver]):
                    pending.extend(self.nets(driver, "input"))
        return found, seen


def name_group(name):
    match = re.match(r"g_block\[(\d+)\]\.", name)
    if match:
        return f"block {match[1]}"
    for prefix, group in NAME_GROUPS:
        if name.startswith(prefix):
            return group
    return None


def pad_group(name):
    for prefix, group in PAD_GROUPS:
        if name.startswith(prefix):
            return group
    fail(f"pad {name} has no group")


def majority(groups):
    # Pick the most frequent group, ties going to the earlier group of the table
    counts = Counter(group for group in groups if group)
    if not counts:
        return None
    best = max(counts.values())
    return min((group for group, count in counts.items() if count == best), key=GROUPS.index)


def group_instances(top_netlist, block_netlist):
    # Read the pins of the kit's cells and of the block
    directions = {}
    clocks = set()
    for library in LIBRARIES:
        read_liberty(library, directions, clocks)
    directions["bondpad_70x70"] = {"pad": "inout"}
    block = read_netlist(block_netlist, BLOCK_CELL, directions)
    directions[BLOCK_CELL] = block.ports

    # Find the block's clock ports from its own clock tree
    _, nets = block.clock_drivers(clocks, set())
    block_clocks = [port for port in block.ports if port in nets and block.ports[port] == "input"]
    if not block_clocks:
        fail(f"no clock port found in {block_netlist}")
    clocks.update((BLOCK_CELL, port) for port in block_clocks)
    print(f"{BLOCK_CELL}: clock ports {', '.join(block_clocks)}", flush=True)
    chip = read_netlist(top_netlist, TOP_CELL, directions)

    # Seed the groups from the names
    group = {}
    label = {}
    how = {}
    blocks = {}
    for name, cell in chip.cells.items():
        found = name_group(name)
        if cell.startswith("sg13g2_IOPad") or cell == "bondpad_70x70":
            group[name], label[name], how[name] = PADS, pad_group(name), "pad"
        elif cell == BLOCK_CELL:
            if not found or found not in BLOCKS:
                fail(f"block instance {name} is not named g_block[N]")
            blocks[name] = found
            group[name], label[name], how[name] = found, found, "name"
        elif cell.startswith("RM_IHPSG13_"):
            group[name], label[name], how[name] = "banks", found or "engine", "name"
        elif found:
            group[name], label[name], how[name] = found, found, "name"
    if sorted(blocks.values()) != BLOCKS:
        fail(f"found the blocks {sorted(blocks.values())}, expected {', '.join(BLOCKS)}")
    open_names = [name for name in chip.cells if name not in group]

    # Follow the clock from its pad through buffers, inverters and delay cells to the gates
    clock_cells, _ = chip.clock_drivers(clocks, set(group))
    pad = [name for name in chip.cells if name.startswith(CLOCK_PAD)]
    if len(pad) != 1:
        fail(f"expected one clock pad {CLOCK_PAD}*, found {len(pad)}")
    pending = chip.nets(pad[0], "output")
    while pending:
        net = pending.pop()
        for other, _ in chip.loads[net]:
            if other in clock_cells and other not in group and re.match(BUFFER_CELLS, chip.cells[other]):
                group[other] = label[other] = "clock tree"
                how[other] = "clock tree"
                pending.extend(chip.nets(other, "output"))

    # Give the other clock cells the group of what they clock, leaves first
    def load_groups(name):
        return [label.get(other) for net in chip.nets(name, "output") for other, _ in chip.loads[net]]

    remaining = [name for name in clock_cells if name not in group]
    changed = True
    while remaining and changed:
        changed = False
        waiting = []
        for name in remaining:
            others = [other for net in chip.nets(name, "output") for other, _ in chip.loads[net]]
            chosen = majority(load_groups(name))
            if chosen and not any(other in clock_cells and other not in group for other in others):
                group[name] = label[name] = chosen
                how[name] = "clock loads"
                changed = True
            else:
                waiting.append(name)
        remaining = waiting

    # Spread the groups to open cells from their drivers, then from their loads
    # A gate that reads a block's output or a clock net goes with the chip
    # logic around it, so neither the blocks nor the clock tree pass their
    # group on, until only cells that read nothing else are left (antenna
    # diodes and buffers on a block's output).
    def any_driver_groups(name):
        return [label.get(other) for net in chip.nets(name, "input") for other, _ in chip.drivers[net]]

    def driver_groups(name):
        return [found for found in any_driver_groups(name) if found not in BLOCKS and found != "clock tree"]

    def data_load_groups(name):
        return [found for found in load_groups(name) if found != "clock tree"]

    for source, step in ((driver_groups, "drivers"), (data_load_groups, "loads"),
                         (any_driver_groups, "block or clock drivers")):
        changed = True
        while changed:
            changed = False
            chosen = {}
            for name in open_names:
                if name not in group:
                    found = majority(source(name))
                    if found:
                        chosen[name] = found
            for name, found in chosen.items():
                group[name] = label[name] = found
                how[name] = step
                changed = True
    for name in open_names:
        if name not in group:
            group[name] = label[name] = "rest"
            how[name] = "fallback"
    return group, how, blocks



def read_instance_power(path):
    # Read the timer's power of every leaf instance
    if not os.path.isfile(path):
        fail(f"missing instance power {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or not all(math.isfinite(value) for value in values):
                fail(f"unparsed line in {path}: {line.strip()}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"no instance in {path}")
    return rows


def read_power_summary(path):
    # Read the figures that the timer's session wrote for a workload
    if not os.path.isfile(path):
        fail(f"missing power summary {path}")
    with open(path) as handle:
        words = handle.read().split()
    if len(words) % 2:
        fail(f"unparsed power summary {path}")
    summary = dict(zip(words[::2], words[1::2]))
    figures = {}
    for key in ("total", "gated_pct", "gated_count", "flop_count", "annotated_pct", "pin_count"):
        try:
            figures[key] = float(summary[key])
        except (KeyError, ValueError):
            fail(f"no figure {key} in {path}")
    return figures


def read_window(activity, workload):
    # Read the steady window that the testbench printed, and the SAIF's length
    path = os.path.join(activity, f"{workload}_window.log")
    if not os.path.isfile(path):
        fail(f"missing testbench log {path}")
    with open(path) as handle:
        text = handle.read()
    window = dict(re.findall(r"^FIGURE steady_(from|to)_ns (\S+)", text, re.M))
    if set(window) != {"from", "to"}:
        fail(f"no steady window in {path}")
    if "BENCH PASS" not in text:
        fail(f"the testbench did not pass in {path}")
    dump = os.path.join(activity, f"{workload}.saif")
    duration = None
    if os.path.isfile(dump):
        with open(dump) as handle:
            for _ in range(50):
                match = re.match(r"\s*\(DURATION (\d+)\)", handle.readline())
                if match:
                    duration = int(match[1]) / 1000.0
                    break
    if duration is None:
        fail(f"no duration in {dump}")
    start, end = float(window["from"]), float(window["to"])
    if abs(duration - (end - start)) > 1.0:
        fail(f"{dump} lasts {duration} ns, not the window of {end - start} ns in {path}")
    return start, end


def add_up(rows, group, how, blocks):
    # Add up each group's dynamic power and leakage in mW, and count its instances
    dynamic = Counter()
    leakage = Counter()
    counts = Counter()
    methods = Counter()
    for name, cell, internal, switching, leaking, _ in rows:
        if "/" in name:
            parent = name.split("/", 1)[0]
            if parent not in blocks:
                fail(f"{name} lies in no block")
            chosen, method = blocks[parent], "name"
        elif name in group and name not in blocks:
            chosen, method = group[name], how[name]
        else:
            fail(f"{name} ({cell}) is not a leaf instance of the chip's netlist")
        dynamic[chosen] += (internal + switching) * 1e3
        leakage[chosen] += leaking * 1e3
        counts[chosen] += 1
        methods[chosen, method] += 1
    named = len([name for name in group if name not in blocks])
    chip_rows = len([row for row in rows if "/" not in row[0]])
    if chip_rows != named:
        fail(f"the timer gave {chip_rows} chip instances, the netlist has {named}")
    power = {name: dynamic[name] for name in GROUPS}
    power["leakage"] = sum(leakage[name] for name in GROUPS)
    power["total"] = sum(dynamic[name] for name in GROUPS) + power["leakage"]
    power["standard cells"] = power["total"] - dynamic["banks"] - leakage["banks"]
    power["pads"] = dynamic[PADS] + leakage[PADS]
    power["group totals"] = {name: dynamic[name] + leakage[name] for name in GROUPS}
    return power, counts, methods


def idle_bank_cycles(path, period_ns):
    # Count the cycles with a bank enabled from the macros' pins in the activity
    if not os.path.isfile(path):
        fail(f"missing activity {path}")
    duration = None
    banks = {}
    instance = None
    with open(path) as handle:
        for line in handle:
            if duration is None:
                match = re.match(r"\s*\(DURATION (\d+)\)", line)
                if match:
                    duration = int(match[1])
            match = re.match(r"\s*\(INSTANCE (\S+)", line)
            if match:
                instance = match[1] if re.search(r"g_bank\[\d+\]\.u_bank\.u_macro$", match[1]) else None
                continue
            if instance:
                match = re.match(r"\s*\((A_MEN|A_CLK|A_BIST_EN|A_BIST_MEN) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)",
                                 line)
                if match:
                    banks.setdefault(instance, {})[match[1]] = (int(match[2]), int(match[3]))
    if duration is None:
        fail(f"no duration in {path}")
    if len(banks) != BANK_COUNT or any(len(pins) != 4 for pins in banks.values()):
        fail(f"expected the enable, clock and BIST pins of {BANK_COUNT} banks in {path}, found {len(banks)}")
    period_ps = period_ns * 1000
    enabled = {}
    for name, pins in sorted(banks.items()):
        high_ps = pins["A_MEN"][0]
        if pins["A_BIST_EN"][0]:
            high_ps += pins["A_BIST_MEN"][0]
        enabled[name] = (math.ceil(high_ps / period_ps), pins["A_CLK"][1] // 2)
    return round(duration / period_ps), enabled


def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("ir_drop_pct", "ir_drop_mv", "power_mw", "pad_power_mw", "workload_ns", "bench_cycles",
                "period_ns", "bench_steady_from_ns", "bench_steady_to_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"no figure {key} in {path}")
    return report


def power_window(report):
    # Find the window of the sign-off's power run, where the report gives one
    check = report.get("checks", {}).get("power", {})
    for source in (report["figures"], check.get("figures", {})):
        found = {}
        for key, value in source.items():
            value = value.get("value") if isinstance(value, dict) else value
            match = re.match(r"(?:power_|workload_)(from|to)_ns$", key)
            if match and isinstance(value, (int, float)):
                found[match[1]] = value
        if set(found) == {"from", "to"}:
            return found["from"], found["to"]
    for item in check.get("items", []):
        match = re.search(r"from ([\d.]+)(?: ns)? to ([\d.]+) ns", item.get("text", ""))
        if match:
            return float(match[1]), float(match[2])
    for note in check.get("notes", []):
        match = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            return float(match[1]), float(match[2])
    return None


def describe_window(report):
    # Say over which time the sign-off took the power that its IR drop is at
    figures = report["figures"]
    length = figures["workload_ns"]
    steady = (figures["bench_steady_from_ns"], figures["bench_steady_to_ns"])
    window = power_window(report)
    run = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (\S+?),", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match[1]
    if not run:
        fail(f"no run named by the power check of {report['name']}")
    if window:
        at_full = abs(window[0] - steady[0]) < 1.0 and abs(window[1] - steady[1]) < 1.0
        text = (f"the report's power window of the run ``{run}``, {window[0]:,.0f} to {window[1]:,.0f} ns, "
                + ("which is that run's steady window, so the drop is at full load"
                   if at_full else f"which is not that run's steady window ({steady[0]:,.0f} to {steady[1]:,.0f} ns)"))
        return text, at_full
    whole = figures["bench_cycles"] * figures["period_ns"]
    if abs(length - whole) <= 0.01 * whole:
        extent = f"the whole run ({figures['bench_cycles']:,.0f} cycles of {figures['period_ns']} ns)"
    else:
        extent = "a part of the run that the report does not name"
    text = (f"the mean power of the run ``{run}`` over {length:,.0f} ns, {extent}, since the report gives "
            f"no power window. That run's steady window, {steady[0]:,.0f} to {steady[1]:,.0f} ns, "
            f"lasts {steady[1] - steady[0]:,.0f} ns, so the drop is not at full load")
    return text, False


def git_head():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        fail("cannot read the commit with git")
    return result.stdout.strip()


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def paragraph(text):
    # Wrap a paragraph at 78 columns
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def mw(value):
    return f"{value:.3f}"


def write_report(context):
    run, commit = context["run"], context["commit"]
    power, summary, windows = context["power"], context["summary"], context["windows"]
    counts, methods = context["counts"], context["methods"]
    lines = [
        f".. Generated by scripts/power_report.py (make doc-power) for run {run}.",
        ".. Do not edit it: run the target again on the final layouts.",
        "",
    ]
    lines += heading("Power of the final layouts", "=")
    lines += paragraph(
        f"The chip's power is given here for three runs of the testbench on the final netlists of both levels "
        f"(run ``{run}``, on the layout of commit {commit}). The simulator ran each workload on the routed netlists "
        f"that the sign-off exported from the final layouts, without cell delays, and dumped the activity of "
        f"its steady window. The timer then took the power of every instance at the typical corner (1.20 V, "
        f"25 C) from that activity, with the parasitics of the sign-off's extraction of both levels. The "
        f"clock runs at {CLOCK_PERIOD_NS} ns. This report is generated by ``scripts/power_report.py`` "
        f"through ``make doc-power``, and you regenerate it the same way on new layouts.")
    rows = []
    for workload in WORKLOADS:
        start, end = windows[workload]
        rows.append([WORKLOAD_TITLES[workload], f"``+test={workload}``", f"{start:,.0f} to {end:,.0f}",
                     f"{(end - start) / CLOCK_PERIOD_NS:,.0f}",
                     f"{summary[workload]['annotated_pct']:.1f}% of {summary[workload]['pin_count']:,.0f}"])
    lines += list_table(["Workload", "Testbench run", "Steady window (ns)", "Cycles", "Pins annotated"], rows)
    lines += paragraph(
        "Full load runs every block with all ten streams and all eight banks. Two blocks runs B0 and B1 "
        "with their four streams. Idle is configured with every block disabled and the clock running.")

    # Power by group
    lines += heading("Power by group", "-")
    lines += paragraph(
        "Each group's row gives its internal and switching power in mW. The leakage of every group, the "
        "banks included, is given once in its own row. Standard-cell power, on which the targets are set, "
        "is the total without the banks' power.")
    rows = []
    for name in GROUPS:
        rows.append([GROUP_TITLES.get(name, name), *(mw(power[workload][name]) for workload in WORKLOADS)])
    for name, title in (("leakage", "leakage"), ("total", "**total**"),
                        ("standard cells", "standard cells (total without the banks)")):
        rows.append([title, *(mw(power[workload][name]) for workload in WORKLOADS)])
    lines += list_table(["Group (mW)", *(WORKLOAD_TITLES[workload] for workload in WORKLOADS)], rows,
                        [40, 20, 20, 20])

    # Grouping rules
    lines += heading("How instances are grouped", "~")
    lines += paragraph(
        "Every leaf instance of the chip falls in exactly one group. A block's group holds the cells of the "
        "hardened block and the chip's cells that serve it alone: the tie cells named after it, the clock "
        "buffers between its root gate and its clock pin, and the buffers and antenna diodes on its outputs "
        "that feed nothing else. The chip's flat netlist keeps the RTL path in the name of every register, "
        "clock gate and tie cell (``u_engine.*``, ``u_gpio.*``, ``u_channel.*``, ``u_spi.*``, ``u_tap.*``, "
        "``u_boundary_scan.*``, ``u_mbist.*``), and these go by name. The register file, the control "
        "registers and the clock and reset control (``u_regfile.*``, ``u_control.*``, ``u_clock_reset.*``) "
        "go to the rest of the chip logic, as do the reset tree and the scan enable and test mode nets. "
        "The banks' group holds the eight SRAM macros, and their wrappers go with the engine.")
    lines += paragraph(
        "Gates and buffers that synthesis and layout named afresh are grouped by their connections. The "
        "clock tree above the root gates holds the buffers, inverters and delay cells that the clock reaches "
        "from its pad before any clock gate. Other cells that drive clock pins take the group of what they "
        "clock, so a gated branch goes with the registers behind its gate. Every other cell takes the group "
        "that most of its nearest named drivers have, so decoders, multiplexers and repeaters go with the "
        "registers they read. A block's outputs and the clock tree pass no group on that way, so a gate "
        "that reads a block goes with the chip logic that reads it. Cells left over take the group of their "
        "loads, and the last few (antenna diodes and repeaters on a block's outputs) that of their drivers.")
    rows = []
    for name in GROUPS + [PADS]:
        by = Counter()
        for (chosen, method), count in methods.items():
            if chosen == name:
                by[METHOD_COLUMNS[method]] += count
        title = GROUP_TITLES.get(name, name) if name != PADS else "pad cells and bond pads (in no total)"
        rows.append([title, f"{counts[name]:,}", *(f"{by[column]:,}" for column in METHOD_TITLES)])
    total = sum(counts.values())
    rows.append(["all", f"{total:,}", *(f"{sum(count for (_, method), count in methods.items() if METHOD_COLUMNS[method] == column):,}"
                                       for column in METHOD_TITLES)])
    lines += list_table(["Group", "Instances", *METHOD_TITLES.values()], rows)
    fallback = sum(count for (_, method), count in methods.items() if method == "fallback")
    if fallback:
        lines += paragraph(
            f"{fallback:,} instances ({100.0 * fallback / total:.2f}% of {total:,}) matched no rule and were "
            f"put in the rest of the chip logic.")
    else:
        lines += paragraph("Every instance matched one of these rules, so none was put in the rest of the chip "
                           "logic for want of one.")

    # Targets
    lines += heading("Targets", "-")
    rows = [[name, limit, value, "met" if met else "**missed**"] for name, value, limit, met in context["results"]]
    lines += list_table(["Target", "Limit", "Measured", "Result"], rows)
    cycles, enabled = context["idle_cycles"], context["enabled"]
    edges = sum(count for _, count in enabled.values())
    lines += paragraph(
        f"The standard-cell ratios compare the totals above without the banks. The flops are counted on the "
        f"final netlists of both levels, the banks aside, and a flop is behind a gate when its clock net is "
        f"driven by a clock gate, directly or through buffers, inverters and muxes. The idle cycles with a "
        f"bank enabled are counted from the activity of the idle window: over its {cycles:,} cycles, the "
        f"memory enable (``A_MEN``) of the eight macros was high in {context['enabled_cycles']} cycles, "
        f"and their clock pins (``A_CLK``) saw {edges} rising edges. The testbench's idle run also reads "
        f"``BANK_ACTIVITY``, whose bit for each bank is set by any enabled cycle, as 0 at the end of that "
        f"window.")

    # Static IR drop
    lines += heading("Static IR drop", "-")
    lines += paragraph(
        f"The sign-off's static drop of each level scales with the current, so at {IR_SCALE} times the "
        f"power it is {IR_SCALE} times the drop. The drops of the two levels add, and the specification "
        f"allows {IR_LIMIT_PCT:.0f}% at {IR_SCALE} times full load, split as "
        f"{IR_BUDGET_PCT['udb_block']}% inside the block and {IR_BUDGET_PCT['udb_chip']}% at the chip at "
        f"full load.")
    rows = []
    total_scaled = 0.0
    for level, report in context["reports"].items():
        figures = report["figures"]
        scaled = IR_SCALE * figures["ir_drop_pct"]
        total_scaled += scaled
        rows.append([f"{LEVEL_TITLES[level]} (``{report['name']}``, {report['verdict']})",
                     f"{figures['power_mw']:.3f}", f"{figures['ir_drop_mv']:.3f} mV, {figures['ir_drop_pct']:.3f}%",
                     f"{IR_SCALE * figures['ir_drop_mv']:.3f} mV, {scaled:.3f}%",
                     f"{IR_BUDGET_PCT[level]}% ({IR_SCALE * IR_BUDGET_PCT[level]:.2f}%)"])
    rows.append(["both levels", "", "", f"{total_scaled:.3f}%", f"{IR_LIMIT_PCT:.0f}% at {IR_SCALE} times"])
    lines += list_table(["Level (report, verdict)", "Power at sign-off (mW)", "Drop",
                         f"{IR_SCALE} times the drop", f"Budget at full load (at {IR_SCALE} times)"], rows)
    texts = [text for text, _ in context["windows_signoff"].values()]
    if len(set(texts)) == 1:
        lines += paragraph(f"The drops of both levels were taken at {texts[0]}.")
    else:
        for level, (text, _) in context["windows_signoff"].items():
            lines += paragraph(f"The {LEVEL_TITLES[level]}'s drop was taken at {text}.")
    if not all(at_full for _, at_full in context["windows_signoff"].values()):
        lines += paragraph(
            "These drops are at full load only when the sign-off's power window is the steady window of the "
            "full-load run (``+test=workload``). If every current scales alike, the full-load power of this "
            "report gives the following estimate.")
        rows = []
        total_scaled = 0.0
        for level, (scale, basis) in context["estimates"].items():
            figures = context["reports"][level]["figures"]
            total_scaled += IR_SCALE * scale * figures["ir_drop_pct"]
            rows.append([LEVEL_TITLES[level], basis, f"{scale:.2f}",
                         f"{scale * figures['ir_drop_pct']:.3f}%", f"{IR_SCALE * scale * figures['ir_drop_pct']:.3f}%"])
        rows.append(["both levels", "", "", "", f"{total_scaled:.3f}%"])
        lines += list_table(["Level", "Full-load power against the sign-off's", "Ratio", "Drop at full load",
                             f"At {IR_SCALE} times"], rows)
    else:
        lines += paragraph("The sign-off's power window is the full-load run's steady window at both levels.")

    # Omissions
    lines += heading("What the figures leave out", "-")
    items = [
        f"The pads. Their cells draw from IOVDD and drive the board, and the timer's figure for them "
        f"({mw(power['workload']['pads'])} mW at full load) is in no total.",
        "Glitches. The activity comes from a simulation without cell delays, so the extra toggles that "
        "unequal path delays cause in real gates are not counted.",
        "Other corners and temperatures. Every figure is at the typical corner (1.20 V, 25 C), so leakage "
        "at 125 C and dynamic power at 1.32 V are higher.",
        "The time outside the steady windows: reset, configuration over SPI, and the starts and ends of "
        "the streams.",
        "The SRAM macros' power beyond their Liberty model, whose internal power tables give the banks' "
        "figures here.",
        "Dynamic IR drop. The sign-off's drop is static, with the supplies ideal at their feed points, so "
        "the package, the bond wires and the pad ring's own resistance are left out too.",
    ]
    for item in items:
        wrapped = paragraph(item)[:-1]
        lines.append(f"* {wrapped[0]}")
        lines.extend(f"  {line}" for line in wrapped[1:])
    lines.append("")
    lines += paragraph("The sign-off reports add these notes to their drops:")
    for level, report in context["reports"].items():
        for note in report.get("checks", {}).get("ir", {}).get("notes", []):
            wrapped = paragraph(f"{LEVEL_TITLES[level]}: {note}")[:-1]
            lines.append(f"* {wrapped[0]}")
            lines.extend(f"  {line}" for line in wrapped[1:])
    lines.append("")
    return "\n".join(lines)


METHOD_COLUMNS = {"name": "name", "pad": "name", "clock tree": "clock", "clock loads": "clock",
                  "drivers": "drivers", "block or clock drivers": "drivers", "loads": "loads",
                  "fallback": "fallback"}
METHOD_TITLES = {"name": "By name or block", "clock": "By the clock", "drivers": "By drivers", "loads": "By loads",
                 "fallback": "No rule (rest)"}


def main():
    parser = argparse.ArgumentParser(description="power report of the three workloads")
    parser.add_argument("--tables", default="build/checks/power", help="folder of the timer's power tables")
    parser.add_argument("--activity", help="folder of the SAIF files and testbench logs (default: --tables)")
    parser.add_argument("--top-netlist", default="build/signoff/udb_chip/layout/final.v")
    parser.add_argument("--block-netlist", default="build/signoff/udb_block/layout/final.v")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs of both levels")
    parser.add_argument("--run", default=os.environ.get("POWER_RUN"), help="name of this run")
    parser.add_argument("--commit", default=os.environ.get("POWER_COMMIT"), help="commit of the layouts")
    parser.add_argument("--output", default="doc/power.rst")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    commit = arguments.commit or git_head()
    run = arguments.run or f"power_{commit}"
    activity = arguments.activity or arguments.tables
    print(f"power report of run {run}, layouts of commit {commit}", flush=True)

    # Group every instance of the chip
    print(f"grouping the instances of {arguments.top_netlist}", flush=True)
    group, how, blocks = group_instances(arguments.top_netlist, arguments.block_netlist)

    # Add up each workload's power
    power = {}
    summary = {}
    windows = {}
    counts = methods = None
    for workload in WORKLOADS:
        windows[workload] = read_window(activity, workload)
        rows = read_instance_power(os.path.join(arguments.tables, f"{workload}.instances.tsv"))
        summary[workload] = read_power_summary(os.path.join(arguments.tables, f"{workload}.power"))
        power[workload], workload_counts, workload_methods = add_up(rows, group, how, blocks)
        if counts is None:
            counts, methods = workload_counts, workload_methods
        elif workload_counts != counts:
            fail(f"the instances of {workload} differ from those of {WORKLOADS[0]}")

        # Hold the standard-cell total to the check's own
        check_total = summary[workload]["total"] * 1e3
        if abs(power[workload]["standard cells"] - check_total) > max(1e-6, 1e-6 * check_total):
            fail(f"{workload}: standard-cell power {power[workload]['standard cells']:.6f} mW differs from "
                 f"the check's {check_total:.6f} mW")
        print(f"{workload}: {power[workload]['total']:.3f} mW in all, "
              f"{power[workload]['standard cells']:.3f} mW of standard cells", flush=True)
    for name in GROUPS:
        if counts[name] == 0:
            fail(f"no instance in group {name}")
    for name in [*GROUPS, PADS]:
        print(f"  {name}: {counts[name]} instances", flush=True)

    # Count the idle cycles with a bank enabled
    cycles, enabled = idle_bank_cycles(os.path.join(activity, "idle.saif"), CLOCK_PERIOD_NS)
    enabled_cycles = max(cycles_enabled for cycles_enabled, _ in enabled.values())
    print(f"idle: banks enabled in {enabled_cycles} of {cycles} cycles", flush=True)

    # Compare with the targets
    full = power["workload"]["standard cells"]
    idle_pct = 100.0 * power["idle"]["standard cells"] / full
    two_block_pct = 100.0 * power["two_blocks"]["standard cells"] / full
    gated = summary["workload"]
    results = [
        ("idle standard-cell power", f"{idle_pct:.1f}% of full load", f"at most {IDLE_LIMIT_PCT:.0f}%",
         idle_pct <= IDLE_LIMIT_PCT),
        ("two-block standard-cell power", f"{two_block_pct:.1f}% of full load",
         f"at most {TWO_BLOCK_LIMIT_PCT:.0f}%", two_block_pct <= TWO_BLOCK_LIMIT_PCT),
        ("flops behind clock gates",
         f"{gated['gated_pct']:.1f}% ({gated['gated_count']:,.0f} of {gated['flop_count']:,.0f})",
         f"at least {GATED_TARGET_PCT:.0f}%", gated["gated_pct"] >= GATED_TARGET_PCT),
        ("idle cycles with a bank enabled", f"{enabled_cycles} of {cycles:,}", "none", enabled_cycles == 0),
    ]
    for name, value, limit, met in results:
        print(f"{name}: {value} (target {limit}) {'met' if met else 'MISSED'}", flush=True)

    # Read the static IR drop of both levels and the power it was taken at
    reports = {}
    windows_signoff = {}
    for level in ("udb_block", "udb_chip"):
        reports[level] = read_report(os.path.join(arguments.signoff, level, "report.json"))
        windows_signoff[level] = describe_window(reports[level])
        figures = reports[level]["figures"]
        print(f"{level}: IR drop {figures['ir_drop_mv']:.3f} mV ({figures['ir_drop_pct']:.4f}%) at "
              f"{figures['power_mw']:.3f} mW, {IR_SCALE} times {IR_SCALE * figures['ir_drop_pct']:.4f}%", flush=True)
        print(f"{level}: the drop was taken at {windows_signoff[level][0]}", flush=True)
    block_power = max(power["workload"]["group totals"][name] for name in BLOCKS)
    block_figures = reports["udb_block"]["figures"]
    chip_figures = reports["udb_chip"]["figures"]
    chip_signoff = chip_figures["power_mw"] - chip_figures["pad_power_mw"]
    estimates = {
        "udb_block": (block_power / block_figures["power_mw"],
                      f"{block_power:.3f} mW (busiest block) against {block_figures['power_mw']:.3f} mW"),
        "udb_chip": (power["workload"]["total"] / chip_signoff,
                     f"{power['workload']['total']:.3f} mW against {chip_signoff:.3f} mW (pads aside)"),
    }

    context = dict(run=run, commit=commit, power=power, summary=summary, windows=windows, counts=counts,
                   methods=methods, results=results, idle_cycles=cycles, enabled=enabled,
                   enabled_cycles=enabled_cycles, reports=reports, windows_signoff=windows_signoff,
                   estimates=estimates)
    with open(arguments.output, "w") as handle:
        handle.write(write_report(context))
    print(f"wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
