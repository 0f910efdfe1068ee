#!/usr/bin/env python3
# Scan shift and flush

import argparse
import os
import random
import re

from power_workloads import CLOCK_GATE_MODELS, KIT, ROOT, SRAM_MODELS, fail, run

PAD_MODELS = [f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"]
CELL_LIBRARY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
BLOCK = "udb_block"
CHIP_CHAINS = 8
PERIOD_NS = 10

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|.)", re.S)
PHYSICAL = re.compile(r"bondpad_\w+|sg13g2_(fill|decap|antenna)\w*")
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


class ChainError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    """A flat structural netlist of one module, at the level of single bits"""

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.aliases = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            yield match[1]
        elif match[2] is not None:
            yield match[2]


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(literal):
    # Expand a sized literal, most significant bit first
    width, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        text = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(text)
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in text]


def parse_expression(stream, ranges):
    # Return the bits of one connection, most significant first
    token = next(stream)
    if token == ")":
        return [], token
    if token == "{":
        bits = []
        while True:
            part, token = parse_expression(stream, ranges)
            bits += part
            if token == "}":
                return bits, next(stream)
    if "'" in token:
        return constant_bits(token), next(stream)
    name = token
    token = next(stream)
    if token != "[":
        return bits_of(name, ranges), token
    high = int(next(stream))
    token = next(stream)
    if token == "]":
        return [f"{name}[{high}]"], next(stream)
    low = int(next(stream))
    next(stream)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)], next(stream)


def read_netlist(path, module_name):
    with open(path) as handle:
        stream = tokens(handle.read())
    for token in stream:
        if token == "module" and next(stream) == module_name:
            break
    else:
        raise ChainError(f"no module {module_name} in {path}")
    netlist = Netlist(module_name)
    statement = []
    for token in stream:
        if token == "endmodule":
            break
        if token == "(" and statement and statement[0] not in ("input", "output", "inout", "wire", "assign", "module"):
            read_instance(netlist, statement, stream)
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        read_statement(netlist, statement)
        statement = []
    return netlist


def read_statement(netlist, statement):
    if not statement:
        return
    kind = statement[0]
    if kind in ("input", "output", "inout", "wire"):
        body = statement[1:]
        span = None
        if body and body[0] == "[":
            span = (int(body[1]), int(body[3]))
            body = body[5:]
        for name in body:
            if name == ",":
                continue
            netlist.nets.add(name)
            if span:
                netlist.ranges[name] = span
            if kind != "wire":
                netlist.ports.append(name)
                netlist.directions[name] = kind
    elif kind == "assign":
        text = statement[1:]
        split = text.index("=")
        left, _ = parse_expression(iter(text[:split] + [";"]), netlist.ranges)
        right, _ = parse_expression(iter(text[split + 1:] + [";"]), netlist.ranges)
        for target, source in zip(left, right):
            netlist.aliases[target] = source


def read_instance(netlist, statement, stream):
    # The statement so far holds the master and the instance name
    if len(statement) != 2:
        raise ChainError(f"cannot read the instance at {' '.join(statement[:6])}")
    instance = Instance(*statement)
    token = next(stream)
    while token != ")":
        if token == ",":
            token = next(stream)
            continue
        if token != ".":
            raise ChainError(f"{instance.name}: connections by order are not read")
        pin = next(stream)
        next(stream)
        bits, token = parse_expression(stream, netlist.ranges)
        instance.pins[pin] = bits
        token = next(stream)
    next(stream)
    netlist.instances.append(instance)


def read_directions(paths):
    # Pin directions and widths of every model, from its declarations
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"\b(function|task)\b.*?\bend\1\b", "", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = models.setdefault(name, {})
            for direction, names in DECLARATION.findall(body):
                span = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", names)
                names = re.sub(r"\[[^]]*\]|\b(wire|reg|logic)\b", "", names)
                for pin in names.replace(" ", "").split(","):
                    if pin:
                        pins[pin] = (direction, (int(span[1]), int(span[2])) if span else None)
    return models


def pin_bits(instance, models):
    # Map each connected bit to its pin bit name (scan_in[1], Q)
    pins = models.get(instance.master, {})
    for pin, bits in instance.pins.items():
        direction, span = pins.get(pin, (None, None))
        if span is None:
            if len(bits) == 1:
                yield pin, direction, bits[0]
            continue
        high, low = span
        step = -1 if high >= low else 1
        for index, bit in zip(range(high, low + step, step), bits):
            yield f"{pin}[{index}]", direction, bit


class Tracer:
    """Follows scan chains backward from their outputs"""

    def __init__(self, netlist, models, segment_lengths=None):
        self.netlist = netlist
        self.models = models
        self.segment_lengths = segment_lengths or {}
        self.drivers = {}
        self.pads = {}
        self.inputs = {bit for port in netlist.ports if netlist.directions[port] == "input"
                       for bit in bits_of(port, netlist.ranges)}
        for instance in netlist.instances:
            for pin, direction, bit in pin_bits(instance, models):
                if direction == "output":
                    self.drivers[bit] = (instance, pin)
                elif pin == "pad" and instance.master.startswith("sg13g2_IOPad"):
                    self.pads[bit] = instance
        self.scan_flops = {instance.name for instance in netlist.instances if instance.master.startswith("sg13g2_sdf")}
        self.other_flops = [instance.name for instance in netlist.instances
                            if re.match(r"sg13g2_(df|dlh|dll|sdlh)", instance.master)]
        self.blocks = [instance.name for instance in netlist.instances if instance.master == BLOCK]

    @staticmethod
    def is_buffer(instance):
        return re.match(r"sg13g2_(buf|dlygate|inv)", instance.master) is not None

    def source(self, bit):
        # Follow assignments to the bit that drives this one
        seen = 0
        while bit in self.netlist.aliases:
            bit = self.netlist.aliases[bit]
            seen += 1
            if seen > 100:
                raise ChainError(f"assignments loop at {bit}")
        return bit

    def pad_input(self, bit):
        # Port bit of the pad whose p2c drives this net, or None
        driver = self.drivers.get(self.source(bit))
        if driver and driver[1] == "p2c":
            pads = [port for port, pad in self.pads.items() if pad is driver[0]]
            return pads[0] if pads else None
        return None

    def value(self, bit, test_mode):
        # Static value of a select in test mode, through buffers and inverters
        inverted = 0
        for _ in range(50):
            bit = self.source(bit)
            if bit in ("1'b0", "1'b1"):
                return int(bit[-1]) ^ inverted
            if bit == test_mode or self.pad_input(bit) == test_mode:
                return 1 ^ inverted
            driver = self.drivers.get(bit)
            if driver is None:
                break
            instance, pin = driver
            if instance.master.startswith("sg13g2_tiehi"):
                return 1 ^ inverted
            if instance.master.startswith("sg13g2_tielo"):
                return 0 ^ inverted
            if not self.is_buffer(instance):
                break
            bit = instance.pins["A"][0]
            inverted ^= instance.master.startswith("sg13g2_inv")
        raise ChainError(f"the select {bit} has no constant value in test mode")

    def trace(self, output, test_mode=None):
        """Return the input port, the bit count, the inversions and the items of the chain that ends on output"""
        bit = output
        if bit in self.pads:
            bit = self.pads[bit].pins["c2p"][0]
        count = 0
        inverted = 0
        items = []
        seen = set()
        while True:
            bit = self.source(bit)
            if bit in self.inputs:
                return bit, count, inverted, items[::-1]
            if bit in seen:
                raise ChainError(f"chain to {output} loops at net {bit}")
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                raise ChainError(f"chain to {output} stops at net {bit}, which nothing drives")
            instance, pin = driver
            master = instance.master
            if master.startswith("sg13g2_IOPad") and pin == "p2c":
                port = self.pad_input(bit)
                if port is None:
                    raise ChainError(f"chain to {output} starts on pad {instance.name}, which has no port")
                return port, count, inverted, items[::-1]
            if self.is_buffer(instance):
                bit = instance.pins["A"][0]
                inverted ^= master.startswith("sg13g2_inv")
            elif master.startswith("sg13g2_mux2"):
                select = self.value(instance.pins["S"][0], test_mode)
                bit = instance.pins["A1" if select else "A0"][0]
            elif master.startswith("sg13g2_sdf"):
                count += 1
                items.append(instance.name)
                bit = instance.pins["SCD"][0]
            elif master == BLOCK and pin.startswith("scan_out["):
                segment = int(pin[9:-1])
                count += self.segment_lengths[segment]
                items.append((instance.name, segment))
                bit = dict((name, net) for name, _, net in pin_bits(instance, self.models))[f"scan_in[{segment}]"]
            else:
                raise ChainError(f"chain to {output} passes through {instance.name} ({master}) at pin {pin}")


def write_models(folder):
    # Cell models from Liberty, each flop and latch with a random start
    # The start value is set 1 ns in, after the clock nets have left X. In
    # the four-state simulator the step from X to 1 at time 0 is a rising
    # edge, which would load X into every flop on an inverted clock.
    cells = os.path.join(folder, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBRARY}; write_verilog -noattr {cells}"],
        os.path.join(folder, "cells.log"))
    with open(cells) as handle:
        text = handle.read()
    filled = []

    def fill(match):
        body = match[0]
        if not re.search(r"^\s*reg IQ;", body, re.M):
            return body
        filled.append(match[1])
        registers = re.findall(r"^\s*reg (\w+);", body, re.M)
        lines = ["  bit start;", "  initial begin", "    #1;", "    start = $urandom;"]
        lines += [f"    {register} = start;" for register in registers]
        lines += ["  end", "endmodule"]
        return body[: -len("endmodule")] + "\n".join(lines)

    text = re.sub(r"module (\w+)\(.*?endmodule", fill, text, flags=re.S)
    with open(cells, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text + CLOCK_GATE_MODELS)
    print(f"cell models: {len(filled)} flop and latch models start at random", flush=True)
    return cells


def write_stubs(folder, netlists, models):
    # Empty models of physical cells (bond pads, fill) that the kit does not model
    stubs = {}
    for netlist in netlists:
        for instance in netlist.instances:
            if instance.master in models or instance.master in stubs or instance.master == BLOCK:
                continue
            if not PHYSICAL.fullmatch(instance.master):
                raise ChainError(f"no model for {instance.master} ({instance.name})")
            stubs[instance.master] = list(instance.pins)
    path = os.path.join(folder, "stubs.v")
    with open(path, "w") as handle:
        for master, pins in sorted(stubs.items()):
            handle.write(f"module {master} ({', '.join(pins)});\n")
            handle.writelines(f"    inout {pin};\n" for pin in pins)
            handle.write("endmodule\n\n")
    if stubs:
        print(f"empty models for {', '.join(sorted(stubs))}", flush=True)
    return path


def rename_clashes(path, netlist, folder, failures):
    """Return the netlist, or a copy in which no instance has the name of a net"""
    clashes = sorted(netlist.nets & {instance.name for instance in netlist.instances})
    if not clashes:
        return path
    failures.append(f"{netlist.name}: {len(clashes)} instances have the name of a net, which is not legal Verilog, "
                    f"such as {clashes[:3]}")

    # Rename those instances in a copy, so the chains can still be shifted
    with open(path) as handle:
        text = handle.read()
    for name in clashes:
        declaration = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped(name)) + r"(\s*\()", re.M)
        text = declaration.sub(lambda match: match[1] + escaped(name + "_cell") + match[2], text, count=1)
    copy = os.path.join(folder, f"{netlist.name}_renamed.v")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"{netlist.name}: {len(clashes)} instances renamed in {copy}", flush=True)
    return copy


def escaped(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return f"\\{name} "


def reference(bit, ranges):
    if bit.startswith("1'b"):
        return bit
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    if match and match[1] in ranges:
        return f"dut.{match[1]}[{match[2]}]"
    return f"dut.{escaped(bit)}"


def write_harness(path, netlist, chains, cycles, level, pad_enables):
    count = len(chains)
    lines = [
        "// Scan shift and flush harness",
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        f"    localparam int CHAINS = {count};",
        f"    localparam int CYCLES = {cycles};",
        f"    localparam int HALF = {PERIOD_NS // 2};",
        "",
        "    logic clock;",
        "    logic test_mode;",
        "    logic scan_enable;",
        "    logic [CHAINS-1:0] scan_inputs;",
        "    wire [CHAINS-1:0] scan_outputs;",
        "    logic [CHAINS-1:0] stimulus [0:CYCLES-1];",
        "    int errors;",
        "    int response;",
        "    string stimulus_file;",
        "    string response_file;",
        "",
    ]
    connections = {}
    fixed = {"clk": "clock", "scan_en": "scan_enable", "test_mode": "test_mode", "spi_cs_n": "1'b1"}
    if level == "chip":
        lines += ["    wire [31:0] gpio;", "", "    // Drive the chain inputs and pull every pad low"]
        lines += [f"    assign gpio[{chain}] = scan_inputs[{chain}];" for chain in range(count)]
        lines += [f"    assign scan_outputs[{chain}] = gpio[{chain + CHIP_CHAINS}];" for chain in range(count)]
        lines += ["    for (genvar g = 0; g < 32; g++) begin : g_pull", "        pulldown (gpio[g]);", "    end", ""]

        def enables(first):
            return ", ".join(reference(pad_enables[f"gpio[{first + chain}]"], netlist.ranges) for chain in reversed(range(count)))

        lines += ["    // Pad enables of the scan pads"]
        lines += [f"    wire [CHAINS-1:0] input_enables = {{{enables(0)}}};"]
        lines += [f"    wire [CHAINS-1:0] output_enables = {{{enables(CHIP_CHAINS)}}};", ""]
        connections["gpio"] = "gpio"
    else:
        connections["scan_in"] = "scan_inputs"
        connections["scan_out"] = "scan_outputs"
        fixed["rst_n"] = "1'b1"
    for port in netlist.ports:
        if port in connections:
            continue
        direction = netlist.directions[port]
        if port in fixed:
            connections[port] = fixed[port]
        elif direction == "input":
            connections[port] = "'0"
        else:
            connections[port] = ""
    lines += [f"    {netlist.name} dut ("]
    lines += [f"        .{port}({connections[port]}){',' if index + 1 < len(netlist.ports) else ''}"
              for index, port in enumerate(netlist.ports)]
    lines += ["    );", ""]

    lines += [
        "    // Check the scan pads and the chain outputs before each rising edge",
        "    task automatic check(int cycle);",
    ]
    if level == "chip":
        lines += [
            "        for (int chain = 0; chain < CHAINS; chain++) begin",
            "            if (input_enables[chain] !== 1'b0) begin",
            "                errors++;",
            "                if (errors <= 20) $display(\"ERROR cycle %0d: the chip drives gpio[%0d] (enable %b)\", cycle, chain, input_enables[chain]);",
            "            end",
            "            if (cycle > 0 && output_enables[chain] !== 1'b1) begin",
            "                errors++;",
            f"                if (errors <= 20) $display(\"ERROR cycle %0d: gpio[%0d] is not driven (enable %b)\", cycle, chain + {CHIP_CHAINS}, output_enables[chain]);",
            "            end",
            "        end",
        ]
    lines += [
        "        if (cycle > 0 && $isunknown(scan_outputs)) begin",
        "            errors++;",
        "            if (errors <= 20) $display(\"ERROR cycle %0d: chain outputs %b\", cycle, scan_outputs);",
        "        end",
        "        $fdisplay(response, \"%b\", scan_outputs);",
        "    endtask",
        "",
        "    // Shift the stimulus with inputs changed just after each falling edge",
        "    initial begin",
        "        errors = 0;",
        "        clock = 1'b0;",
        "        test_mode = 1'b1;",
        "        scan_enable = 1'b1;",
        "        scan_inputs = '0;",
        "        if (!$value$plusargs(\"stimulus=%s\", stimulus_file) || !$value$plusargs(\"response=%s\", response_file)) begin",
        "            $display(\"ERROR no +stimulus or +response file\");",
        "            $finish;",
        "        end",
        "        $readmemb(stimulus_file, stimulus);",
        "        response = $fopen(response_file, \"w\");",
        "        #(HALF);",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            #1;",
        "            scan_inputs = stimulus[cycle];",
        "            #(HALF - 2);",
        "            check(cycle);",
        "            #1;",
        "            clock = 1'b1;",
        "            #(HALF);",
        "            clock = 1'b0;",
        "            if (cycle % 1000 == 999) $display(\"cycle %0d of %0d\", cycle + 1, CYCLES);",
        "        end",
        "        $fclose(response);",
        "        $display(\"HARNESS errors %0d\", errors);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measure(stimulus, response, source, chain, count):
    """Return the delay in cycles at which one chain's output repeats an input, or None"""
    sent = "".join(vector[count - 1 - source] for vector in stimulus)
    seen = "".join(vector[count - 1 - chain] for vector in response)
    for delay in range(1, len(sent)):
        if seen[delay:] == sent[: len(sent) - delay]:
            return delay
    return None


def simulate(simulator, folder, sources, threads, seed):
    stimulus = os.path.join(folder, "stimulus.txt")
    response = os.path.join(folder, f"response_{simulator}.txt")
    if os.path.exists(response):
        os.remove(response)
    if simulator == "verilator":
        build = os.path.join(folder, "verilator")
        options = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Wno-ASSIGNIN", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-Wno-LATCH", "--timescale", "1ns/1ps",
                   "--x-assign", "unique", "--x-initial", "unique", "+define+FUNCTIONAL",
                   "--top-module", "scan_flush_tb", "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1"]
        run(["verilator", *options, "--Mdir", build, "-o", "harness", *sources],
            os.path.join(folder, "verilator_build.log"))
        command = [os.path.join(build, "harness"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        binary = os.path.join(folder, "harness.vvp")
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-o", binary, *sources],
            os.path.join(folder, "icarus_build.log"))
        command = ["vvp", "-n", binary]
    text = run([*command, f"+stimulus={stimulus}", f"+response={response}"],
               os.path.join(folder, f"{simulator}_run.log"))
    errors = re.search(r"^HARNESS errors (\d+)", text, re.M)
    if errors is None or not os.path.isfile(response):
        raise ChainError(f"{simulator}: the harness did not finish")
    for line in re.findall(r"^ERROR.*", text, re.M):
        print(f"  {simulator}: {line}")
    with open(response) as handle:
        return int(errors[1]), handle.read().split()


def convert_def(path, lefs, folder):
    # Write Verilog from a placed or routed DEF
    netlist = os.path.join(folder, os.path.basename(path)[:-4] + ".v")
    script = os.path.join(folder, "write_verilog.tcl")
    with open(script, "w") as handle:
        handle.writelines(f"read_lef {lef}\n" for lef in lefs)
        handle.write(f"read_def {path}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", script], os.path.join(folder, "write_verilog.log"))
    return netlist


def trace_chains(tracer, ends, failures):
    """Trace every chain from its output and return the bit count of each"""
    lengths = []
    flops = set()
    segments = set()
    name = tracer.netlist.name
    for chain, (start_port, end_port) in enumerate(ends):
        try:
            start, length, inverted, items = tracer.trace(end_port, "test_mode")
        except (ChainError, KeyError) as error:
            failures.append(f"{name} chain {chain}: {error}")
            lengths.append(None)
            continue
        lengths.append(length)
        flops.update(item for item in items if isinstance(item, str))
        segments.update(item for item in items if isinstance(item, tuple))
        print(f"{name} chain {chain}: {start} to {end_port} through {length} bits", flush=True)
        if start != start_port:
            failures.append(f"{name} chain {chain} to {end_port} starts on {start}, not on {start_port}")
        if inverted:
            failures.append(f"{name} chain {chain} inverts its data")

    # Compare with the scan flops and block segments of the netlist
    segment_bits = sum(tracer.segment_lengths.values())
    total = len(tracer.scan_flops) + len(tracer.blocks) * segment_bits
    traced = sum(length for length in lengths if length)
    print(f"{name}: {len(tracer.scan_flops)} scan flops, {len(tracer.blocks)} blocks of {segment_bits} bits, "
          f"{len(tracer.other_flops)} other flops and latches, {traced} of {total} scan bits in the chains", flush=True)
    missing = tracer.scan_flops - flops
    if missing:
        failures.append(f"{name}: {len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    if tracer.other_flops:
        failures.append(f"{name}: {len(tracer.other_flops)} flops or latches without scan, such as {tracer.other_flops[:3]}")
    if len(segments) != 2 * len(tracer.blocks):
        failures.append(f"{name}: {len(segments)} of {2 * len(tracer.blocks)} block segments in the chains")
    if traced != total:
        failures.append(f"{name}: the chains hold {traced} of {total} scan bits")
    return lengths, total


def compare(simulator, stimulus, response, ends, lengths, failures):
    # Find where each output repeats its own input, or another one
    count = len(ends)
    for chain, (start_port, end_port) in enumerate(ends):
        delay = measure(stimulus, response, chain, chain, count)
        if delay is None:
            crossed = [(other, measure(stimulus, response, other, chain, count)) for other in range(count)]
            crossed = [f", it repeats {ends[other][0]} after {cycles} cycles" for other, cycles in crossed if cycles]
            failures.append(f"{simulator}: {end_port} never repeats the pattern of {start_port}{''.join(crossed[:1])}")
            continue
        print(f"{simulator}: {end_port} repeats {start_port} after {delay} cycles, {lengths[chain]} bits traced", flush=True)
        if delay != lengths[chain]:
            failures.append(f"{simulator}: chain {chain} is {delay} cycles long, the netlist gives {lengths[chain]}")


def main():
    parser = argparse.ArgumentParser(description="scan shift and flush on a final netlist")
    parser.add_argument("level", choices=("block", "chip"))
    parser.add_argument("--block-netlist", default="build/udb_block/results/ihp-sg13g2/udb_block/eco/6_final.v")
    parser.add_argument("--chip-netlist", default="build/udb_chip/results/ihp-sg13g2/udb_chip/eco/6_final.v",
                        help="Verilog, or a DEF that is written out as Verilog first")
    parser.add_argument("--lefs", default="", help="LEF files for a DEF, separated by spaces")
    parser.add_argument("--out", default=None)
    parser.add_argument("--simulators", default="verilator,icarus")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    folder = os.path.join(ROOT, arguments.out or f"build/scan_sim/{arguments.level}")
    os.makedirs(folder, exist_ok=True)
    os.chdir(ROOT)

    # Read the netlists
    paths = [arguments.block_netlist] + ([arguments.chip_netlist] if arguments.level == "chip" else [])
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    if arguments.level == "chip" and paths[1].endswith(".def"):
        paths[1] = convert_def(paths[1], arguments.lefs.split(), folder)
    cells = write_models(folder)
    models = read_directions([cells, *PAD_MODELS, SRAM_MODELS[0], paths[0]])
    try:
        netlists = [read_netlist(paths[0], BLOCK)]
        if arguments.level == "chip":
            netlists.append(read_netlist(paths[1], "udb_chip"))
        stubs = write_stubs(folder, netlists, models)
    except ChainError as error:
        fail(str(error))
    for netlist in netlists:
        print(f"{netlist.name}: {len(netlist.instances)} cells", flush=True)

    # Trace the block's chains, then the chip's through the blocks
    failures = []
    paths = [rename_clashes(path, netlist, folder, failures) for path, netlist in zip(paths, netlists)]
    ends = [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(2)]
    tracer = Tracer(netlists[0], models)
    lengths, total = trace_chains(tracer, ends, failures)
    if arguments.level == "chip":
        segment_lengths = {segment: length for segment, length in enumerate(lengths) if length}
        tracer = Tracer(netlists[1], models, segment_lengths)
        ends = [(f"gpio[{chain}]", f"gpio[{chain + CHIP_CHAINS}]") for chain in range(CHIP_CHAINS)]
        lengths, total = trace_chains(tracer, ends, failures)

    # Write the stimulus: a random pattern, then all zeros and all ones
    phase = max([length for length in lengths if length] + [total // len(ends)]) + arguments.margin
    generator = random.Random(arguments.seed)
    stimulus = ["".join(generator.choice("01") for _ in ends) for _ in range(phase)]
    stimulus += ["0" * len(ends)] * phase + ["1" * len(ends)] * phase
    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    pad_enables = {}
    if arguments.level == "chip":
        pad_enables = {port: pad.pins["c2p_en"][0] for port, pad in tracer.pads.items() if "c2p_en" in pad.pins}
        absent = [port for pair in ends for port in pair if port not in pad_enables]
        if absent:
            fail(f"no bidirectional pad on {', '.join(absent)}")
    harness = os.path.join(folder, "scan_flush_tb.sv")
    write_harness(harness, netlists[-1], ends, len(stimulus), arguments.level, pad_enables)
    print(f"stimulus: {len(stimulus)} cycles in three phases of {phase}", flush=True)

    # Shift in each simulator and measure every chain
    sources = [cells, stubs, *PAD_MODELS, *SRAM_MODELS, *paths, harness]
    for simulator in arguments.simulators.split(","):
        print(f"{simulator}: shifting {len(ends)} chains", flush=True)
        try:
            errors, response = simulate(simulator, folder, sources, arguments.threads, arguments.seed)
        except ChainError as error:
            failures.append(str(error))
            continue
        if errors:
            failures.append(f"{simulator}: {errors} pad or unknown-value errors")
        if len(response) != len(stimulus):
            failures.append(f"{simulator}: {len(response)} of {len(stimulus)} cycles in the response")
            continue
        compare(simulator, stimulus, response, ends, lengths, failures)

    for failure in failures:
        print(f"  {failure}")
    if failures:
        fail(f"{len(failures)} fault{'s' if len(failures) > 1 else ''}")
    print(f"PASS: {len(ends)} chains, {total} scan bits, shifted and flushed", flush=True)


if __name__ == "__main__":
    main()
