#!/usr/bin/env python3
# JTAG on the final netlist, driven in the order of the chip's BSDL
#
# Reads a BSDL description, writes a plan of pin-level steps from it and
# plays the plan with tb/udb_jtag_gates_tb.sv on the routed chip netlist,
# the block netlist for its five instances and the kit's bank models:
#   - IDCODE after the TAP reset, after IDCODE and after a TMS reset, and
#     the length of every register (BYPASS for each of its opcodes)
#   - SAMPLE: levels on every input pin, captured and compared at each
#     input cell's place, in patterns that give every cell its own code
#   - PRELOAD and EXTEST: patterns on the output and enable cells, seen on
#     the pins with TCK stopped low after the falling edge in Update-IR or
#     Update-DR, with the input cells capturing what the bench drives and
#     what the chip drives itself; then the safe values
#   - MBIST of every bank through the TAP, which must pass, and once for
#     each bank with one memory word of that bank inverted in the model
#     during the run, which must fail that bank alone
# Everything about the TAP and the boundary register comes from the BSDL,
# so a description whose cells are out of order fails. The MBIST_STATUS
# fields ([7:0] fail, [8] done, [9] busy) are those of doc/interface.rst.
# Two pins are held at the BSDL's compliance levels (test_mode and scan_en
# low) all through, so their cells are checked at that level alone.
#
# The plan runs in Verilator and in Icarus Verilog (four states: a cell
# that captures x fails). A simulator's build is kept and used again while
# the netlists and the bench stay the same, so another description needs
# only a run.

import argparse
import hashlib
import os
import random
import re
import sys

from power_workloads import ROOT, SRAM_MODELS, fail, run
from scan_flush import PAD_MODELS, ChainError, read_directions, read_netlist, rename_clashes, write_models, write_stubs

BENCH = os.path.join(ROOT, "tb", "udb_jtag_gates_tb.sv")
TOP = "udb_jtag_gates_tb"
BANKS = 8
CLK_HALF_NS = 3.75
MBIST_TRIES = 400
INJECT_WORD = 200
INJECT_AFTER_NS = 5000
STANDARD_REGISTERS = {"EXTEST": "BOUNDARY", "SAMPLE": "BOUNDARY", "PRELOAD": "BOUNDARY", "IDCODE": "DEVICE_ID",
                      "BYPASS": "BYPASS"}


class BsdlError(Exception):
    pass


# The BSDL description

class Cell:
    def __init__(self, number, fields):
        if len(fields) not in (4, 7):
            raise BsdlError(f"cell {number} has {len(fields)} fields")
        self.number = number
        self.kind, self.port, self.function, self.safe = fields[:4]
        self.function = self.function.lower()
        self.control = int(fields[4]) if len(fields) == 7 else None
        self.disable = int(fields[5]) if len(fields) == 7 else None
        self.result = fields[6] if len(fields) == 7 else None

    def pin(self):
        return bench_pin(self.port)

    def __str__(self):
        return f"cell {self.number} ({self.port} {self.function})"


def bench_pin(port):
    match = re.fullmatch(r"(\w+)(?:\((\d+)\))?", port)
    return match[1] if match[2] is None else f"{match[1]}[{match[2]}]"


def cell_entries(text):
    """Cell number and fields of each entry NUM (CELL, PORT, FUNCTION, SAFE[, CCELL, DISVAL, RSLT])"""
    position = 0
    while position < len(text):
        match = re.compile(r"\s*(\d+)\s*\(").match(text, position)
        if not match:
            if text[position:].strip():
                raise BsdlError(f"cannot read the boundary register at {text[position:position + 40]!r}")
            return
        depth, index, fields, start = 1, match.end(), [], match.end()
        while depth:
            if index >= len(text):
                raise BsdlError(f"cell {match[1]} is not closed")
            character = text[index]
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            if (character == "," and depth == 1) or depth == 0:
                fields.append(text[start:index].strip())
                start = index + 1
            index += 1
        yield int(match[1]), fields
        separator = re.compile(r"\s*,?").match(text, index)
        position = separator.end()


def strings(value):
    parts = re.findall(r'"([^"]*)"', value)
    if not parts:
        raise BsdlError(f"no string in {value[:60]!r}")
    return "".join(parts)


class Bsdl:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"--[^\n]*", "", handle.read())
        self.path = path
        entity = re.search(r"\bentity\s+(\w+)\s+is\b", text, re.I)
        if not entity:
            raise BsdlError("no entity")
        self.entity = entity[1]
        ports = re.search(r"\bport\s*\((.*?)\)\s*;\s*use\b", text, re.S | re.I)
        if not ports:
            raise BsdlError("no port list")
        self.ports = {}
        for entry in ports[1].split(";"):
            match = re.fullmatch(r"\s*([\w\s,]+?)\s*:\s*(in|out|inout|buffer|linkage)\s+(bit|bit_vector\s*\(\s*(\d+)\s+(to|downto)\s+(\d+)\s*\))\s*",
                                 entry, re.I)
            if not match:
                raise BsdlError(f"cannot read the port {entry.strip()!r}")
            for name in match[1].split(","):
                span = (int(match[4]), int(match[6])) if match[4] else None
                self.ports[name.strip()] = (match[2].lower(), span)
        self.attributes = {}
        for match in re.finditer(r"\battribute\s+(\w+)\s+of\s+(\w+)\s*:\s*(entity|signal)\s+is\s+(.*?);", text, re.S | re.I):
            self.attributes.setdefault(match[1].upper(), []).append((match[2], match[4].strip()))

        # TAP pins and clock
        self.tap = {}
        for attribute, role in (("TAP_SCAN_IN", "tdi"), ("TAP_SCAN_OUT", "tdo"), ("TAP_SCAN_MODE", "tms"),
                                ("TAP_SCAN_CLOCK", "tck"), ("TAP_SCAN_RESET", "trst")):
            entries = self.attributes.get(attribute, [])
            if len(entries) != 1:
                raise BsdlError(f"{len(entries)} {attribute} attributes")
            self.tap[role] = entries[0][0]
        clock = re.fullmatch(r"\(\s*([\d.eE+-]+)\s*,\s*(LOW|BOTH)\s*\)", self.attributes["TAP_SCAN_CLOCK"][0][1], re.I)
        if not clock:
            raise BsdlError("cannot read TAP_SCAN_CLOCK")
        self.tck_hz = float(clock[1])

        # Compliance enable
        self.compliance = {}
        for _, value in self.attributes.get("COMPLIANCE_PATTERNS", []):
            match = re.fullmatch(r"\(([^)]*)\)\s*\(([01]+)\)", strings(value).strip())
            if not match:
                raise BsdlError("cannot read COMPLIANCE_PATTERNS")
            names = [name.strip() for name in match[1].split(",")]
            if len(names) != len(match[2]):
                raise BsdlError("COMPLIANCE_PATTERNS has a pattern of another length")
            for name, level in zip(names, match[2]):
                self.compliance[bench_pin(name)] = int(level)

        # Instructions
        self.ir_length = int(self.single("INSTRUCTION_LENGTH"))
        self.opcodes = {}
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)", strings(self.single("INSTRUCTION_OPCODE"))):
            codes = [code.strip() for code in match[2].split(",")]
            for code in codes:
                if not re.fullmatch(r"[01]+", code) or len(code) != self.ir_length:
                    raise BsdlError(f"opcode {code} of {match[1]} is not {self.ir_length} bits")
            self.opcodes[match[1].upper()] = codes
        self.capture = strings(self.single("INSTRUCTION_CAPTURE"))
        if len(self.capture) != self.ir_length:
            raise BsdlError("INSTRUCTION_CAPTURE is not INSTRUCTION_LENGTH long")
        self.idcode = strings(self.single("IDCODE_REGISTER")) if "IDCODE_REGISTER" in self.attributes else None
        if self.idcode is not None and not re.fullmatch(r"[01]{32}", self.idcode):
            raise BsdlError("IDCODE_REGISTER is not 32 bits")

        # Data registers of each instruction
        self.registers = {}
        for name in self.opcodes:
            if name in STANDARD_REGISTERS:
                self.registers[name] = STANDARD_REGISTERS[name]
        self.lengths = {"BYPASS": 1, "DEVICE_ID": 32}
        if "REGISTER_ACCESS" in self.attributes:
            for match in re.finditer(r"(\w+)\s*(?:\[\s*(\d+)\s*\])?\s*\(([^)]*)\)", strings(self.single("REGISTER_ACCESS"))):
                register = match[1].upper()
                if match[2]:
                    self.lengths[register] = int(match[2])
                for instruction in match[3].split(","):
                    instruction = instruction.split()[0].upper()
                    if instruction not in self.opcodes:
                        raise BsdlError(f"REGISTER_ACCESS names {instruction}, which has no opcode")
                    self.registers[instruction] = register
        missing = [name for name in self.opcodes if name not in self.registers]
        if missing:
            raise BsdlError(f"no register for {missing}")

        # Boundary register
        self.length = int(self.single("BOUNDARY_LENGTH"))
        self.lengths["BOUNDARY"] = self.length
        self.cells = {}
        for number, fields in cell_entries(strings(self.single("BOUNDARY_REGISTER"))):
            if number in self.cells:
                raise BsdlError(f"cell {number} twice")
            self.cells[number] = Cell(number, fields)
        if sorted(self.cells) != list(range(self.length)):
            raise BsdlError(f"the cells are not numbered 0 to {self.length - 1}")
        for cell in self.cells.values():
            if cell.port != "*" and re.sub(r"\(.*", "", cell.port) not in self.ports:
                raise BsdlError(f"{cell} names no port")
            if cell.control is not None and self.cells[cell.control].function != "control":
                raise BsdlError(f"{cell} is controlled by cell {cell.control}, which is no control cell")
            if cell.function not in ("input", "clock", "output2", "output3", "control", "internal", "observe_only"):
                raise BsdlError(f"{cell}: function {cell.function} is not exercised by this bench")
        self.registers_used = sorted(set(self.registers.values()))
        for register in self.registers_used:
            if register not in self.lengths:
                raise BsdlError(f"no length for {register}")

    def single(self, name):
        entries = self.attributes.get(name, [])
        if len(entries) != 1:
            raise BsdlError(f"{len(entries)} {name} attributes")
        return entries[0][1]

    def opcode(self, name):
        if name not in self.opcodes:
            raise BsdlError(f"no {name} instruction")
        return self.opcodes[name][0]

    def signal_pins(self):
        pins = []
        for name, (mode, span) in self.ports.items():
            if mode == "linkage":
                continue
            if span:
                pins += [(f"{name}[{index}]", mode) for index in range(min(span), max(span) + 1)]
            else:
                pins.append((name, mode))
        return pins


def check_ports(bsdl, netlist):
    """The BSDL's ports are the netlist's, with the same directions and widths"""
    with open(netlist) as handle:
        head = handle.read(200000)
    module = re.search(r"\bmodule\s+" + re.escape(bsdl.entity) + r"\s*\(", head)
    if not module:
        raise BsdlError(f"no module {bsdl.entity} at the start of {netlist}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", head[module.end():], re.M):
        ports[match[4]] = ({"input": "in", "output": "out", "inout": "inout"}[match[1]],
                           (int(match[2]), int(match[3])) if match[2] else None)
    described = {name: (mode, tuple(sorted(span)) if span else None) for name, (mode, span) in bsdl.ports.items()
                 if mode != "linkage"}
    ports = {name: (mode, tuple(sorted(span)) if span else None) for name, (mode, span) in ports.items()}
    if described != ports:
        differ = sorted(set(described.items()) ^ set(ports.items()))
        raise BsdlError(f"the BSDL's ports differ from {netlist}'s: {differ}")


# The plan

def bits_text(bits):
    """A string with bit 0 (the first shifted) on the right"""
    return "".join(str(bit) for bit in reversed(bits))


class Plan:
    def __init__(self, bsdl):
        self.bsdl = bsdl
        self.lines = []
        self.random = random.Random(1149)

    def add(self, *words):
        self.lines.append(" ".join(str(word) for word in words))

    def say(self, text):
        self.add("say", text)

    def ir(self, name, stop=False):
        self.add("ir", self.bsdl.opcode(name), self.bsdl.capture, "update" if stop else "")

    def dr(self, tdi, expected, pause=False):
        if len(tdi) != len(expected):
            raise BsdlError("a scan with TDI and expected bits of different lengths")
        self.add("dr", bits_text(tdi), "".join(reversed(expected)), "pause" if pause else "")

    def length_scan(self, length, captured):
        """Capture, then push 16 marker bits through: they leave after length bits"""
        marker = [self.random.randint(0, 1) for _ in range(16)]
        marker[0], marker[-1] = 1, 1
        tdi = marker + [0] * length
        self.dr(tdi, list(captured) + [str(bit) for bit in marker])


def idcode_bits(bsdl):
    return [bsdl.idcode[31 - index] for index in range(32)]


def write_plan(bsdl, path):
    plan = Plan(bsdl)
    cells = [bsdl.cells[number] for number in range(bsdl.length)]
    tap = bsdl.tap
    pins = dict(bsdl.signal_pins())
    inputs = [cell for cell in cells if cell.function in ("input", "clock", "observe_only")]
    outputs = [cell for cell in cells if cell.function in ("output2", "output3")]
    controls = [cell for cell in cells if cell.function == "control"]
    controlled = {cell.control for cell in outputs if cell.control is not None}
    bidirectional = sorted({cell.pin() for cell in inputs if pins[cell.pin()] == "inout"})
    output_of = {cell.pin(): cell for cell in outputs}
    for pin in bidirectional:
        if output_of.get(pin) is None or output_of[pin].control is None:
            raise BsdlError(f"{pin} is bidirectional without a controlled output cell")
    for cell in controls:
        if cell.number not in controlled:
            raise BsdlError(f"control {cell} controls nothing")

    # Pins at rest: the TAP idle, the chip in reset, compliance levels
    plan.add("tap", bench_pin(tap["tck"]), bench_pin(tap["tms"]), bench_pin(tap["tdi"]), bench_pin(tap["tdo"]),
             bench_pin(tap["trst"]))
    plan.add("tck_half", f"{0.5e9 / bsdl.tck_hz:.3f}")
    rest = {name: 0 for name, mode in pins.items() if mode == "in"}
    rest.update({"spi_cs_n": 1, bench_pin(tap["tms"]): 1, bench_pin(tap["trst"]): 1})
    rest.update(bsdl.compliance)
    for name, value in sorted(rest.items()):
        plan.add("pin", name, value)

    def chip_reset():
        plan.add("pin", "rst_n", 0)
        plan.add("clock", "clk", CLK_HALF_NS)
        plan.add("wait", 200)
        plan.add("pin", "rst_n", 1)
        plan.add("wait", 200)
        plan.add("clock", "clk", 0)

    plan.say("reset the chip with clk running, then the TAP through its reset pin")
    chip_reset()
    plan.add("trst")
    plan.add("tms", "0")

    if bsdl.idcode is not None:
        plan.say("IDCODE, selected by the TAP reset")
        plan.length_scan(32, idcode_bits(bsdl))
    for code in bsdl.opcodes["BYPASS"]:
        plan.say(f"BYPASS with opcode {code}")
        plan.add("ir", code, bsdl.capture)
        plan.length_scan(1, "0")
    if bsdl.idcode is not None:
        plan.say("IDCODE, loaded as an instruction")
        plan.ir("IDCODE")
        plan.length_scan(32, idcode_bits(bsdl))
        plan.say("IDCODE after Test-Logic-Reset through TMS")
        plan.add("tms", "111110")
        plan.length_scan(32, idcode_bits(bsdl))
    for name, register in sorted(bsdl.registers.items()):
        if register in ("BYPASS", "DEVICE_ID", "BOUNDARY") or name in STANDARD_REGISTERS:
            continue
        plan.say(f"length of {register} ({bsdl.lengths[register]} bits) under {name}")
        plan.ir(name)
        plan.length_scan(bsdl.lengths[register], "x" * bsdl.lengths[register])

    # SAMPLE: the chip drives no GPIO after reset, so the bench drives all
    codes = {cell.number: cell.number + 1 for cell in cells}
    planes = max(codes.values()).bit_length()
    patterns = [(plane, invert) for plane in range(planes) for invert in (0, 1)]

    def value(number, plane, invert):
        return ((codes[number] >> plane) & 1) ^ invert

    plan.ir("SAMPLE")
    for plane, invert in patterns:
        plan.say(f"SAMPLE pattern {plane}{'~' if invert else ''}: every input pin at the bit of its cell's code")
        expected = ["x"] * bsdl.length
        for cell in inputs:
            level = bsdl.compliance.get(cell.pin(), value(cell.number, plane, invert))
            plan.add("pin", cell.pin(), level)
            expected[cell.number] = str(level)
        plan.add("wait", 20)
        plan.dr([0] * bsdl.length, expected)
    plan.say(f"SAMPLE: {bsdl.length} cells in the register")
    plan.length_scan(bsdl.length, expected)

    # PRELOAD and EXTEST, with the GPIOs driven by the bench until EXTEST
    # hands them to the boundary register, so that no cell captures a pin
    # that floats
    def output_pattern(kind, plane=0, invert=0):
        bits = [0] * bsdl.length
        for cell in cells:
            if cell.function == "control":
                enable = 1 - bsdl.cells[[o for o in outputs if o.control == cell.number][0].number].disable
                if kind == "enabled":
                    bits[cell.number] = enable
                elif kind == "safe":
                    bits[cell.number] = int(cell.safe) if cell.safe in "01" else 1 - enable
                else:
                    bits[cell.number] = value(cell.number, plane, invert)
            elif cell.function in ("output2", "output3"):
                if kind == "safe":
                    bits[cell.number] = int(cell.safe) if cell.safe in "01" else 0
                else:
                    bits[cell.number] = value(cell.number, plane, invert)
        return bits

    extest = [("all outputs enabled", output_pattern("enabled", 0, 0)),
              ("all outputs enabled, inverse", output_pattern("enabled", 0, 1))]
    extest += [(f"pattern {plane}{'~' if invert else ''} on outputs and enables", output_pattern("codes", plane, invert))
               for plane, invert in patterns]
    extest.append(("safe values", output_pattern("safe")))

    plan.say("PRELOAD the first EXTEST pattern")
    plan.ir("PRELOAD")
    plan.dr(extest[0][1], expected)
    # Each pattern's pins are read with TCK stopped low after the falling
    # edge in Update-IR or Update-DR, where the update takes effect
    plan.say("EXTEST, with every GPIO let go")
    for pin in bidirectional:
        plan.add("pin", pin, "z")
    plan.ir("EXTEST", stop=True)
    for position, (name, bits) in enumerate(extest):
        plan.say(f"EXTEST {name}: the pins")
        plan.add("wait", 20)
        driven = {}
        for cell in outputs:
            if cell.control is not None and bits[cell.control] == cell.disable:
                if cell.result.upper() != "Z":
                    raise BsdlError(f"{cell}: a disable result {cell.result} is not checked by this bench")
                plan.add("expect", cell.pin(), "z")
            else:
                plan.add("expect", cell.pin(), bits[cell.number])
                driven[cell.pin()] = bits[cell.number]
        if name == "safe values":
            break
        plan.say(f"EXTEST {name}: capture, and shift in the next")
        expected = ["x"] * bsdl.length
        released = []
        for cell in inputs:
            pin = cell.pin()
            if pin in bsdl.compliance:
                expected[cell.number] = str(bsdl.compliance[pin])
            elif pin in driven:
                expected[cell.number] = str(driven[pin])
            else:
                level = value(cell.number, *patterns[position % len(patterns)])
                plan.add("pin", pin, level)
                expected[cell.number] = str(level)
                if pin in bidirectional:
                    released.append(pin)
        plan.add("wait", 20)
        plan.dr(extest[position + 1][1], expected, pause=True)
        for pin in released:
            plan.add("pin", pin, "z")
        plan.add("update")
        plan.add("wait", 20)

    plan.say("leave EXTEST through Test-Logic-Reset and reset the chip: its GPIOs are inputs again")
    plan.add("tms", "111110")
    chip_reset()
    for pin in bidirectional:
        plan.add("expect", pin, "z")
    if bsdl.idcode is not None:
        plan.say("IDCODE after EXTEST")
        plan.length_scan(32, idcode_bits(bsdl))

    # MBIST through the TAP
    if "MBIST_START" in bsdl.opcodes and "MBIST_STATUS" in bsdl.opcodes:
        start_length = bsdl.lengths[bsdl.registers["MBIST_START"]]
        status_length = bsdl.lengths[bsdl.registers["MBIST_STATUS"]]
        if start_length != 1 or status_length != 10:
            raise BsdlError(f"MBIST registers of {start_length} and {status_length} bits, not 1 and 10")
        busy = list("xxxxxxxxx1")
        finished = list("xxxxxxxx10")

        def mbist(inject=None):
            plan.ir("MBIST_START")
            plan.dr([1], ["x"])
            plan.ir("MBIST_STATUS")
            plan.dr([0] * 10, busy)
            if inject is not None:
                plan.add("wait", INJECT_AFTER_NS)
                plan.add("inject", inject, INJECT_WORD)
            plan.add("poll", bits_text([0] * 10), "".join(reversed(finished)), MBIST_TRIES)
            fails = [1 if bank == inject else 0 for bank in range(BANKS)]
            plan.dr([0] * 10, [str(bit) for bit in fails] + ["1", "0"])

        plan.say("MBIST of every bank through the TAP: all pass")
        plan.add("clock", "clk", CLK_HALF_NS)
        plan.add("wait", 100)
        mbist()
        for bank in range(BANKS):
            plan.say(f"MBIST with word {INJECT_WORD} of bank {bank} inverted during the run: bank {bank} alone fails")
            mbist(bank)
        plan.say("MBIST again on the repaired memory: all pass")
        mbist()
        plan.add("clock", "clk", 0)
        if bsdl.idcode is not None:
            plan.say("IDCODE after MBIST")
            plan.ir("IDCODE")
            plan.length_scan(32, idcode_bits(bsdl))
    else:
        raise BsdlError("no MBIST_START and MBIST_STATUS instructions")

    with open(path, "w") as handle:
        handle.write("\n".join(plan.lines) + "\n")
    return len(plan.lines)


# Simulation

def write_injection(path, netlist_path):
    """A task that inverts one word of a bank's memory model"""
    with open(netlist_path) as handle:
        text = handle.read()
    banks = {}
    for match in re.finditer(r"^\s*RM_IHPSG13_1P_256x32_c2_bm_bist\s+(\\\S+|\w+)\s*\(", text, re.M):
        name = match[1]
        index = re.search(r"g_bank\[(\d+)\]", name)
        if not index:
            raise BsdlError(f"bank instance {name} has no g_bank index")
        banks[int(index[1])] = name if name.startswith("\\") else name
    if sorted(banks) != list(range(BANKS)):
        raise BsdlError(f"the netlist has the banks {sorted(banks)}, not 0 to {BANKS - 1}")
    lines = ["task automatic inject(input int bank, input int word);", "    case (bank)"]
    for bank, name in sorted(banks.items()):
        reference = f"dut.{name} .i_SRAM_1P_behavioral_bm_bist.memory[word]" if name.startswith("\\") else \
            f"dut.{name}.i_SRAM_1P_behavioral_bm_bist.memory[word]"
        lines.append(f"        {bank}: {reference} = ~{reference};")
    lines += ["        default: error($sformatf(\"no bank %0d\", bank));", "    endcase", "endtask", ""]
    text = "\n".join(lines)
    # Keep the file, and so the build, when nothing changed
    if os.path.isfile(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def stamp_of(paths, options):
    digest = hashlib.sha1()
    for path in paths:
        status = os.stat(path)
        digest.update(f"{os.path.abspath(path)} {status.st_size} {status.st_mtime_ns}\n".encode())
    digest.update(" ".join(options).encode())
    return digest.hexdigest()


def build(simulator, folder, sources, includes, threads):
    options = [simulator, str(threads)]
    stamp_file = os.path.join(folder, f"{simulator}.stamp")
    stamp = stamp_of(sources + includes, options)
    if simulator == "verilator":
        binary = os.path.join(folder, "verilator", "bench")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Wno-ASSIGNIN", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-Wno-LATCH", "--timescale", "1ns/1ps",
                   "--x-assign", "unique", "--x-initial", "unique", "+define+FUNCTIONAL", f"-I{folder}",
                   "--top-module", TOP, "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1",
                   "--Mdir", os.path.join(folder, "verilator"), "-o", "bench", *sources]
        run_command = [binary, "+verilator+rand+reset+2", "+verilator+seed+1"]
    else:
        binary = os.path.join(folder, "bench.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-I{folder}", "-s", TOP, "-o", binary, *sources]
        run_command = ["vvp", "-n", binary]
    previous = open(stamp_file).read().strip() if os.path.isfile(stamp_file) else None
    if previous == stamp and os.path.isfile(binary):
        print(f"{simulator}: the bench built from the same sources stands, {binary}", flush=True)
    else:
        if os.path.exists(stamp_file):
            os.remove(stamp_file)
        run(command, os.path.join(folder, f"{simulator}_build.log"))
        with open(stamp_file, "w") as handle:
            handle.write(stamp + "\n")
    return run_command


def annotate(line, bsdl):
    """Name the boundary cell of a DR bit in a SAMPLE, PRELOAD or EXTEST step"""
    match = re.search(r"\[(SAMPLE|PRELOAD|EXTEST)[^\]]*\]: DR bit (\d+)", line)
    if match and int(match[2]) < bsdl.length:
        return f"{line}  <- {bsdl.cells[int(match[2])]}"
    return line


def main():
    parser = argparse.ArgumentParser(description="JTAG on the final netlist in the order of the chip's BSDL")
    parser.add_argument("--bsdl", default="doc/udb_chip.bsd")
    parser.add_argument("--chip-netlist", default="build/udb_chip/results/ihp-sg13g2/udb_chip/eco/6_final.v")
    parser.add_argument("--block-netlist", default="build/udb_block/results/ihp-sg13g2/udb_block/eco/6_final.v")
    parser.add_argument("--out", default="build/checks/jtag_gates")
    parser.add_argument("--build", default=None, help="folder of the simulator builds, shared by runs (default OUT)")
    parser.add_argument("--simulators", default="verilator,icarus")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    folder = os.path.abspath(arguments.out)
    build_folder = os.path.abspath(arguments.build or arguments.out)
    os.makedirs(folder, exist_ok=True)
    os.makedirs(build_folder, exist_ok=True)
    for path in (arguments.bsdl, arguments.chip_netlist, arguments.block_netlist):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # The plan, from the BSDL alone
    try:
        bsdl = Bsdl(arguments.bsdl)
        check_ports(bsdl, arguments.chip_netlist)
        plan = os.path.join(folder, "plan.txt")
        commands = write_plan(bsdl, plan)
    except BsdlError as error:
        fail(f"{arguments.bsdl}: {error}")
    print(f"{arguments.bsdl}: {bsdl.entity}, {bsdl.length} boundary cells, {len(bsdl.opcodes)} instructions; "
          f"plan of {commands} steps in {plan}", flush=True)

    # The sources: cell models, the netlists and the bench
    stubs = os.path.join(build_folder, "stubs.v")
    cells = os.path.join(build_folder, "cells.v")
    netlists = [arguments.block_netlist, arguments.chip_netlist]
    stamp = stamp_of(netlists, ["netlists"])
    stamp_file = os.path.join(build_folder, "netlists.stamp")
    renamed = os.path.join(build_folder, "netlists.txt")
    if os.path.isfile(stamp_file) and open(stamp_file).read().strip() == stamp and os.path.isfile(renamed):
        with open(renamed) as handle:
            netlists = handle.read().split()
        print("netlists read before from the same files", flush=True)
    else:
        cells = write_models(build_folder)
        models = read_directions([cells, *PAD_MODELS, SRAM_MODELS[0], arguments.block_netlist])
        try:
            parsed = [read_netlist(arguments.block_netlist, "udb_block"), read_netlist(arguments.chip_netlist, "udb_chip")]
            write_stubs(build_folder, parsed, models)
        except ChainError as error:
            fail(str(error))
        notes = []
        netlists = [rename_clashes(path, netlist, build_folder, notes) for path, netlist in zip(netlists, parsed)]
        for note in notes:
            print(f"note: {note}", flush=True)
        with open(renamed, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in netlists) + "\n")
        with open(stamp_file, "w") as handle:
            handle.write(stamp + "\n")
    injection = os.path.join(build_folder, "jtag_gates_inject.svh")
    try:
        write_injection(injection, arguments.chip_netlist)
    except BsdlError as error:
        fail(str(error))
    sources = [cells, stubs, *PAD_MODELS, *SRAM_MODELS, *netlists, BENCH]

    failures = []
    for simulator in arguments.simulators.split(","):
        command = build(simulator, build_folder, sources, [injection], arguments.threads)
        log = os.path.join(folder, f"{simulator}_run.log")
        text = run([*command, f"+plan={plan}"], log)
        for line in re.findall(r"^ERROR.*", text, re.M)[:40]:
            print(f"  {simulator}: {annotate(line, bsdl)}", flush=True)
        summary = re.search(r"^BENCH commands (\d+) scans (\d+) errors (\d+)", text, re.M)
        if summary is None:
            failures.append(f"{simulator}: the bench did not finish the plan, see {log}")
        elif int(summary[1]) != commands:
            failures.append(f"{simulator}: the bench played {summary[1]} of {commands} steps, see {log}")
        elif int(summary[3]) or "BENCH PASS" not in text:
            failures.append(f"{simulator}: {summary[3]} errors in {summary[2]} scans, see {log}")
        else:
            time = re.findall(r"^([\d.]+) ns:", text, re.M)
            print(f"{simulator}: {summary[1]} steps, {summary[2]} scans over {float(time[-1]) / 1000 if time else 0:.1f} us, "
                  "no error", flush=True)
    if failures:
        for failure in failures:
            print(f"  {failure}")
        fail(f"JTAG on {arguments.chip_netlist} with {arguments.bsdl}")
    print(f"PASS: IDCODE, BYPASS, SAMPLE, PRELOAD, EXTEST and MBIST of {BANKS} banks on {arguments.chip_netlist} "
          f"in the order of {arguments.bsdl}", flush=True)


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    main()
