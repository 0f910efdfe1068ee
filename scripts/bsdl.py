#!/usr/bin/env python3
# BSDL description of the chip, generated from its RTL
#
# The instruction opcodes, the instruction capture, the IDCODE and the data
# registers are read from the TAP (rtl/chip/udb_tap.sv). The boundary
# register is read from rtl/chip/udb_boundary_scan.sv and followed through
# udb_chip, the clock and reset unit, the pad wrappers and the kit's pad
# models to the chip's ports: each cell's capture source back to a pin, and
# each pad's data and enable in EXTEST back to an update register and so to
# a cell. The package is the 64-pad ring in the order of
# flow/chip/pad_ring.tcl. Any construct that the script does not find or
# cannot follow stops it with an error; nothing is assumed.

import argparse
import difflib
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_PADS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
KIT_CELLS = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
TOP = "udb_chip"
TAP_FILE = "rtl/chip/udb_tap.sv"
BOUNDARY_FILE = "rtl/chip/udb_boundary_scan.sv"
PAD_RING = "flow/chip/pad_ring.tcl"
SDC = "constraints/udb_chip_func.sdc"
PACKAGE = "PAD_RING_64"
COMMAND = "python3 scripts/bsdl.py --out doc/udb_chip.bsd"

# Modules whose bodies are followed; every other module is core logic whose
# outputs end a trace
TRACED = {"udb_chip", "udb_boundary_scan", "udb_clock_reset", "udb_clock_mux", "udb_pad_in", "udb_pad_out",
          "udb_pad_tri", "udb_pad_inout", "udb_pad_vdd", "udb_pad_vss", "udb_pad_iovdd", "udb_pad_iovss"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "logic", "reg", "assign", "always",
            "always_ff", "always_comb", "always_latch", "begin", "end", "if", "else", "for", "case", "endcase",
            "default", "typedef", "enum", "localparam", "parameter", "genvar", "int", "initial", "function",
            "endfunction", "task", "endtask", "posedge", "negedge", "or", "and", "not", "return", "generate",
            "endgenerate", "specify", "endspecify", "unique", "priority"}
# Standard instruction names for the TAP's own names
STANDARD_NAMES = {"EXTEST": ["EXTEST"], "SAMPLE_PRELOAD": ["SAMPLE", "PRELOAD"], "IDCODE": ["IDCODE"],
                  "BYPASS": ["BYPASS"]}


class BsdlError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def need(match, what):
    if match is None:
        raise BsdlError(f"pattern not found: {what}")
    return match


def read(path):
    with open(path if os.path.isabs(path) else os.path.join(ROOT, path)) as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`\w+[^\n]*", "", text)
    return re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)


# Expressions

TOKEN = re.compile(r"\s*(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+|[A-Za-z_$][\w$]*|\+:|-:|==|!=|<=|>=|&&|\|\||<<|>>|\S)")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise BsdlError(f"cannot read the expression {text!r}")
        tokens.append(match[1])
        position = match.end()
    return tokens


class Parser:
    """Recursive descent over a SystemVerilog expression, into a small tree"""

    BINARY = [("||",), ("&&",), ("|",), ("^",), ("&",), ("==", "!="), ("<", ">", "<=", ">="), ("<<", ">>"),
              ("+", "-"), ("*", "/", "%")]

    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise BsdlError(f"expected {expected or 'more'} in {self.text!r}")
        self.position += 1
        return token

    def parse(self):
        tree = self.ternary()
        if self.peek() is not None:
            raise BsdlError(f"cannot read {self.text!r} past {self.peek()!r}")
        return tree

    def ternary(self):
        condition = self.binary(0)
        if self.peek() == "?":
            self.take()
            first = self.ternary()
            self.take(":")
            second = self.ternary()
            return ("?", condition, first, second)
        return condition

    def binary(self, level):
        if level == len(self.BINARY):
            return self.unary()
        tree = self.binary(level + 1)
        while self.peek() in self.BINARY[level]:
            operator = self.take()
            tree = ("bin", operator, tree, self.binary(level + 1))
        return tree

    def unary(self):
        if self.peek() in ("~", "!", "-"):
            return ("un", self.take(), self.unary())
        return self.primary()

    def primary(self):
        token = self.take()
        if token == "(":
            tree = self.ternary()
            self.take(")")
            return tree
        if token == "{":
            parts = [self.ternary()]
            if self.peek() == "{":
                # Replication {N{...}}
                self.take()
                inner = [self.ternary()]
                while self.peek() == ",":
                    self.take()
                    inner.append(self.ternary())
                self.take("}")
                self.take("}")
                return ("rep", parts[0], inner)
            while self.peek() == ",":
                self.take()
                parts.append(self.ternary())
            self.take("}")
            return ("cat", parts)
        if "'" in token:
            return ("num",) + literal(token)
        if token.isdigit():
            return ("num", int(token), None)
        if re.fullmatch(r"[A-Za-z_$][\w$]*", token):
            if self.peek() != "[":
                return ("id", token)
            self.take("[")
            first = self.ternary()
            if self.peek() == "]":
                self.take()
                return ("bit", token, first)
            operator = self.take()
            second = self.ternary()
            self.take("]")
            if operator == ":":
                return ("range", token, first, second)
            if operator == "+:":
                return ("up", token, first, second)
            raise BsdlError(f"part select {operator} in {self.text!r}")
        raise BsdlError(f"cannot read {token!r} in {self.text!r}")


def literal(token):
    """Value and width of a literal; a value with x or z digits is None"""
    if token.startswith("'"):
        return (int(token[1]), None) if token[1] in "01" else (None, None)
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return (None, int(width) if width else None)
    return (int(digits, base), int(width) if width else None)


def parse(text):
    return Parser(text).parse()


def evaluate(tree, values):
    """Integer value of a constant expression"""
    kind = tree[0]
    if kind == "num":
        if tree[1] is None:
            raise BsdlError("an x or z literal in a constant expression")
        return tree[1]
    if kind == "id":
        if tree[1] not in values:
            raise BsdlError(f"{tree[1]} is not a constant")
        return values[tree[1]]
    if kind == "un":
        value = evaluate(tree[2], values)
        return {"-": -value, "~": ~value, "!": int(not value)}[tree[1]]
    if kind == "bin":
        first, second = evaluate(tree[2], values), evaluate(tree[3], values)
        operations = {"+": first + second, "-": first - second, "*": first * second,
                      "==": int(first == second), "!=": int(first != second), "<": int(first < second),
                      ">": int(first > second), "<=": int(first <= second), ">=": int(first >= second),
                      "&&": int(bool(first) and bool(second)), "||": int(bool(first) or bool(second)),
                      "&": first & second, "|": first | second, "^": first ^ second,
                      "<<": first << second, ">>": first >> second}
        if tree[1] in ("/", "%"):
            return first // second if tree[1] == "/" else first % second
        return operations[tree[1]]
    if kind == "?":
        return evaluate(tree[2] if evaluate(tree[1], values) else tree[3], values)
    raise BsdlError(f"not a constant expression: {tree}")


# Modules

class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.params = {}
        self.drivers = {}
        self.registers = {}
        self.instances = []
        self.body = ""

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        high, low = self.ranges[name]
        step = 1 if high >= low else -1
        return [(name, index) for index in range(low, high + step, step)]

    def position(self, name, index):
        if name not in self.ranges:
            if index is not None:
                raise BsdlError(f"{self.name}.{name} has no bit {index}")
            return 0
        high, low = self.ranges[name]
        if not min(high, low) <= index <= max(high, low):
            raise BsdlError(f"{self.name}.{name} has no bit {index}")
        return abs(index - low)

    def to_bits(self, tree):
        """Bit terms of an expression, least significant first"""
        kind = tree[0]
        if kind == "id":
            return [("n",) + bit for bit in self.bits(tree[1])]
        if kind == "bit":
            return [("n", tree[1], evaluate(tree[2], self.params))]
        if kind in ("range", "up"):
            first = evaluate(tree[2], self.params)
            second = evaluate(tree[3], self.params)
            if kind == "up":
                return [("n", tree[1], index) for index in range(first, first + second)]
            step = 1 if first >= second else -1
            return [("n", tree[1], index) for index in range(second, first + step, step)]
        if kind == "num":
            value, width = tree[1], tree[2]
            if value is None:
                return [("c", "z")] * (width or 1)
            width = width or max(1, value.bit_length())
            return [("c", (value >> bit) & 1) for bit in range(width)]
        if kind == "cat":
            bits = []
            for part in reversed(tree[1]):
                bits += self.to_bits(part)
            return bits
        if kind == "rep":
            count = evaluate(tree[1], self.params)
            inner = []
            for part in reversed(tree[2]):
                inner += self.to_bits(part)
            return inner * count
        if kind == "un" and tree[1] in ("~", "!"):
            return [("not", bit) for bit in self.to_bits(tree[2])]
        if kind == "bin" and tree[1] in ("&", "|", "&&", "||", "^"):
            first, second = self.to_bits(tree[2]), self.to_bits(tree[3])
            first, second = widen(first, second)
            operator = {"&&": "&", "||": "|"}.get(tree[1], tree[1])
            return [(operator, a, b) for a, b in zip(first, second)]
        if kind == "?":
            condition = self.to_bits(tree[1])
            if len(condition) != 1:
                raise BsdlError(f"{self.name}: a select of several bits")
            first, second = widen(self.to_bits(tree[2]), self.to_bits(tree[3]))
            return [("?", condition[0], a, b) for a, b in zip(first, second)]
        return [("opaque", repr(tree))]


def widen(first, second):
    width = max(len(first), len(second))
    if len(first) == 1 and width > 1 and first[0][0] != "c":
        first = first * width
    if len(second) == 1 and width > 1 and second[0][0] != "c":
        second = second * width
    first = first + [("c", 0)] * (width - len(first))
    second = second + [("c", 0)] * (width - len(second))
    return first, second


def block_end(text, start):
    """Index just past the end that closes the begin at text[start:]"""
    depth = 0
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match[1] == "begin" else -1
        if depth == 0:
            return match.end()
    raise BsdlError("a begin without its end")


def statement_end(text, start):
    """Index past one statement: a begin-end block or up to its semicolon"""
    match = re.compile(r"\s*begin\b").match(text, start)
    if match:
        return block_end(text, match.start() + len(match[0]) - 5)
    return text.index(";", start) + 1


def elaborate(text, values):
    """Unroll for loops and settle generate conditions that are constant"""
    pattern = re.compile(r"\bfor\s*\(\s*(?:genvar|int)?\s*(\w+)\s*=\s*([^;]+);\s*\1\s*<\s*([^;]+);\s*\1\s*\+\+\s*\)\s*begin(\s*:\s*\w+)?")
    while True:
        match = pattern.search(text)
        if not match:
            break
        end = block_end(text, match.start() + len(match[0]) - len(match[4] or "") - 5)
        body = text[match.end():end - 3]
        low, high = evaluate(parse(match[2]), values), evaluate(parse(match[3]), values)
        copies = [re.sub(rf"\b{match[1]}\b", f"({index})", body) for index in range(low, high)]
        text = text[:match.start()] + "\n".join(copies) + text[end:]
    # if (constant) begin ... end [else ...]
    pattern = re.compile(r"\bif\s*\(")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth, index = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        try:
            value = evaluate(parse(text[match.end():index - 1]), values)
        except BsdlError:
            position = index
            continue
        then_end = statement_end(text, index)
        chosen = text[index:then_end] if value else ""
        rest = re.compile(r"\s*else\b").match(text, then_end)
        end = then_end
        if rest:
            end = statement_end(text, rest.end())
            if not value:
                chosen = text[rest.end():end]
        chosen = re.sub(r"^\s*begin(\s*:\s*\w+)?", "", chosen)
        chosen = re.sub(r"\bend\s*$", "", chosen.rstrip())
        text = text[:match.start()] + chosen + text[end:]
        position = match.start()
    return text



def declare(module, text):
    # One declaration: direction, kind, range and names
    text = text.strip()
    match = re.fullmatch(r"(input|output|inout)?\s*(wire|logic|reg|bit)?\s*(\[[^\]]+\])?\s*([A-Za-z_][\w\s,]*)", text)
    if not match or not (match[1] or match[2]):
        return False
    names = [name.strip() for name in match[4].split(",") if name.strip()]
    span = None
    if match[3]:
        high, low = match[3][1:-1].split(":")
        span = (evaluate(parse(high), module.params), evaluate(parse(low), module.params))
    for name in names:
        if match[1]:
            module.ports[name] = match[1]
            if name not in module.order:
                module.order.append(name)
        if span:
            module.ranges[name] = span
    return True


def balanced(text, start):
    """Index past the parenthesis that closes the one at text[start]"""
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise BsdlError("a parenthesis without its match")


def split_top(text):
    """Split at the commas outside parentheses, brackets and braces"""
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_modules(paths, traced):
    """Ports of every module, and the drivers of the traced ones"""
    modules = {}
    for path in paths:
        text = strip_comments(read(path))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*", text):
            module = Module(match[1], path)
            position = match.end()
            if text.startswith("#", position):
                opening = text.index("(", position)
                end = balanced(text, opening)
                for entry in split_top(text[opening + 1:end - 1]):
                    parameter = re.fullmatch(r"\s*parameter\s+(?:int\s+|logic\s*\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+?)\s*", entry, re.S)
                    if parameter:
                        try:
                            module.params[parameter[1]] = evaluate(parse(parameter[2]), module.params)
                        except BsdlError:
                            pass
                position = end
            position = re.compile(r"\s*").match(text, position).end()
            header = ""
            if text.startswith("(", position):
                end = balanced(text, position)
                header = text[position + 1:end - 1]
                position = end
            body_end = text.index("endmodule", position)
            module.body = text[text.index(";", position) + 1:body_end]
            if re.search(r"\b(input|output|inout)\b", header):
                for entry in split_top(header):
                    declare(module, entry)
            else:
                module.order = [name.strip() for name in header.split(",") if name.strip()]
            modules[module.name] = module
            if module.name in traced:
                read_body(module)
            else:
                # Declarations of non-ANSI ports only
                for statement in re.finditer(r"(?:^|(?<=;))\s*(input|output|inout)\b([^;]*);", module.body):
                    declare(module, statement[1] + statement[2])
    return modules


def read_body(module, overrides=None):
    module.params.update(overrides or {})
    body = module.body
    for match in re.finditer(r"\blocalparam\s+(?:int|logic\s*(?:\[[^\]]+\])?)?\s*(\w+)\s*=\s*([^;]+);", body):
        value = parse(match[2])
        try:
            module.params[match[1]] = evaluate(value, module.params)
        except BsdlError:
            pass
    body = re.sub(r"\blocalparam\b[^;]*;", "", body)
    body = re.sub(r"\btypedef\b.*?;", "", body, flags=re.S)
    body = elaborate(body, module.params)
    module.drivers = {}
    module.registers = {}
    module.instances = []
    # Declarations
    for statement in re.finditer(r"(?:^|(?<=;)|(?<=\bend)|(?<=\bbegin))\s*((?:input|output|inout|wire|logic|reg)\b[^;=]*);", body):
        declare(module, statement[1])
    # Procedural blocks first, then take them out of the text
    blocks = []
    for match in re.finditer(r"\b(always_comb|always_ff\s*@\s*\([^)]*\)|always\s*@\s*\([^)]*\))\s*(?=begin\b)", body):
        blocks.append((match.start(), block_end(body, match.end()), match[1]))
    rest = body
    for start, end, kind in reversed(blocks):
        text = body[match_end(body, start):end]
        if kind == "always_comb":
            read_comb(module, text)
        else:
            read_registers(module, text)
        rest = rest[:start] + ";" + rest[end:]
    for match in re.finditer(r"\bassign\s+([^;]*?)\s*(?<![=!<>])=(?!=)\s*([^;]*);", rest):
        add_drivers(module, match[1], match[2])
    instance = re.compile(r"(?:^|;|\bend\b|\bbegin\b(?:\s*:\s*\w+)?)\s*([A-Za-z_]\w*)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*([A-Za-z_]\w*)\s*\(\s*(\.|\))")
    for match in instance.finditer(rest):
        master, name = match[1], match[3]
        if master in KEYWORDS or name in KEYWORDS:
            continue
        start = match.end() - 1
        depth, index = 1, start + 1
        if rest[start] == ")":
            text = ""
        else:
            depth, index = 1, start
            while depth:
                depth += {"(": 1, ")": -1}.get(rest[index], 0)
                index += 1
            text = rest[start:index - 1]
        connections = {}
        for port in re.finditer(r"\.(\w+)\s*\(", text):
            depth, index = 1, port.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                index += 1
            expression = text[port.end():index - 1].strip()
            if expression:
                connections[port[1]] = parse(expression)
        overrides = {}
        for parameter in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match[2] or ""):
            overrides[parameter[1]] = evaluate(parse(parameter[2]), module.params)
        module.instances.append(Instance(master, name, connections))
        module.instances[-1].overrides = overrides


def match_end(body, start):
    match = re.compile(r"\b(always_comb|always_ff\s*@\s*\([^)]*\)|always\s*@\s*\([^)]*\))\s*").match(body, start)
    return match.end()


def add_drivers(module, left, right, condition=None):
    try:
        targets = module.to_bits(parse(left))
        sources = module.to_bits(parse(right))
    except BsdlError as error:
        for name in re.findall(r"^\s*(\w+)", left):
            for bit in module.bits(name):
                module.drivers.setdefault(bit, []).append(("opaque", str(error)))
        return
    sources = sources + [("c", 0)] * (len(targets) - len(sources))
    for target, source in zip(targets, sources):
        bit = target[1:]
        if condition is None:
            module.drivers.setdefault(bit, []).append(source)
        else:
            # An override under a condition, over the value assigned before
            before = module.drivers.get(bit)
            if not before or len(before) != 1:
                raise BsdlError(f"{module.name}: {bit} is overridden under a condition without a value before it")
            module.drivers[bit] = [("?", condition, source, before[0])]


def read_comb(module, text):
    # Plain assignments, and if blocks that override them
    text = re.sub(r"^\s*begin\b", "", text.strip())
    text = re.sub(r"\bend\s*$", "", text.rstrip())
    position = 0
    while position < len(text):
        match = re.compile(r"\s*if\s*\(").match(text, position)
        if match:
            depth, index = 1, match.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                index += 1
            condition = module.to_bits(parse(text[match.end():index - 1]))
            end = statement_end(text, index)
            if re.compile(r"\s*else\b").match(text, end):
                raise BsdlError(f"{module.name}: an if with else in always_comb is not read")
            inner = re.sub(r"^\s*begin\b|\bend\s*$", "", text[index:end].strip())
            for statement in re.finditer(r"([^;=]+?)\s*=\s*([^;]+);", inner):
                add_drivers(module, statement[1], statement[2], condition[0])
            position = end
            continue
        match = re.compile(r"\s*case\b.*?\bendcase\b", re.S).match(text, position)
        if match:
            for name in set(re.findall(r"(\w+)\s*(?:\[[^\]]*\])?\s*=[^=]", match[0])):
                for bit in module.bits(name):
                    module.drivers.setdefault(bit, []).append(("opaque", "assigned in a case"))
            position = match.end()
            continue
        match = re.compile(r"\s*([^;=]+?)\s*=\s*([^;]+);").match(text, position)
        if match:
            add_drivers(module, match[1], match[2])
            position = match.end()
            continue
        if text[position:].strip():
            raise BsdlError(f"{module.name}: cannot read always_comb at {text[position:position + 40]!r}")
        break


def read_registers(module, text):
    # Registers, with their data where the block has no condition
    conditional = re.search(r"\b(if|case)\b", text) is not None
    for match in re.finditer(r"([^;]+?)\s*<=\s*([^;]+);", text):
        left = re.sub(r"^.*\b(begin|end|else|default)\b\s*:?", "", match[1]).strip()
        left = re.sub(r"^\w+\s*:\s*", "", left)
        try:
            targets = module.to_bits(parse(left))
        except BsdlError:
            continue
        sources = None if conditional else module.to_bits(parse(match[2]))
        for position, target in enumerate(targets):
            data = None if sources is None else sources[position]
            bit = target[1:]
            if bit in module.registers and module.registers[bit] != data:
                data = None
            module.registers[bit] = data


def kit_cell_models(modules):
    # The kit's mux as a module of its own, from its Liberty function
    text = read(KIT_CELLS)
    for cell in ("sg13g2_mux2_1", "sg13g2_mux2_2"):
        match = need(re.search(r'cell\s*\(\s*"?' + cell + r'"?\s*\)(.*?)\bpin\s*\(\s*"?X"?\s*\)\s*\{(.*?)\}', text, re.S),
                     f"{cell} in {KIT_CELLS}")
        function = need(re.search(r'function\s*:\s*"([^"]+)"', match[2]), f"the function of {cell}")[1]
        module = Module(cell, KIT_CELLS)
        module.ports = {"A0": "input", "A1": "input", "S": "input", "X": "output"}
        module.order = list(module.ports)
        add_drivers(module, "X", function.replace("!", "~").replace("*", "&").replace("+", "|"))
        modules[cell] = module


# Tracing

class Tracer:
    """Follows a net back to its source under fixed pin levels and assumptions"""

    def __init__(self, modules, levels=None, assumptions=None):
        self.modules = modules
        self.levels = levels or {}
        self.assumptions = assumptions or {}
        self.elaborated = {}

    def module(self, context):
        return context[-1][0]

    def child(self, context, instance):
        master = self.modules.get(instance.master)
        if master is None or master.name not in TRACED and not master.name.startswith("sg13g2_"):
            return None
        if instance.overrides and master.name in TRACED:
            key = (master.name, tuple(sorted(instance.overrides.items())))
            if key not in self.elaborated:
                copy = Module(master.name, master.source)
                copy.body = master.body
                copy.params = dict(master.params)
                copy.ports, copy.order, copy.ranges = dict(master.ports), list(master.order), dict(master.ranges)
                read_body(copy, instance.overrides)
                self.elaborated[key] = copy
            master = self.elaborated[key]
        return context + ((master, instance),)

    def bit(self, context, bit, depth=0):
        if depth > 200:
            raise BsdlError(f"the trace of {bit} does not end")
        module, instance = context[-1]
        name, index = bit
        if (module.name, name) in self.assumptions:
            return ("c", self.assumptions[(module.name, name)])
        direction = module.ports.get(name)
        if direction in ("input", "inout"):
            if len(context) == 1:
                return ("c", self.levels[bit]) if bit in self.levels else ("port", name, index)
            parent = context[:-1]
            if name not in instance.connections:
                raise BsdlError(f"{instance.name}.{name} is not connected")
            bits = parent[-1][0].to_bits(instance.connections[name])
            return self.term(parent, bits[module.position(name, index)], depth + 1)
        drivers = module.drivers.get(bit)
        if drivers:
            if len(drivers) > 1:
                raise BsdlError(f"{module.name}.{name}[{index}] has {len(drivers)} drivers")
            return self.term(context, drivers[0], depth + 1)
        if bit in module.registers:
            return ("reg", module.name, name, index, context)
        for child in module.instances:
            for port, expression in child.connections.items():
                master = self.modules.get(child.master)
                if master is None:
                    raise BsdlError(f"no module {child.master} for {module.name}.{child.name}")
                if master.ports.get(port) != "output":
                    continue
                bits = module.to_bits(expression)
                if ("n",) + bit not in bits:
                    continue
                position = bits.index(("n",) + bit)
                inner = self.child(context, child)
                if inner is None:
                    return ("core", child.master, child.name, port, position)
                inner_module = inner[-1][0]
                return self.bit(inner, inner_module.bits(port)[position], depth + 1)
        raise BsdlError(f"nothing drives {module.name}.{name}{'' if index is None else f'[{index}]'}")

    def term(self, context, term, depth=0):
        kind = term[0]
        if kind == "c":
            return term
        if kind == "n":
            return self.bit(context, term[1:], depth)
        if kind == "opaque":
            raise BsdlError(f"{self.module(context).name}: cannot follow {term[1]}")
        if kind == "not":
            inner = self.term(context, term[1], depth)
            if inner[0] == "c" and inner[1] in (0, 1):
                return ("c", 1 - inner[1])
            return ("not", inner)
        if kind in ("&", "|", "^"):
            first, second = self.term(context, term[1], depth), self.term(context, term[2], depth)
            for a, b in ((first, second), (second, first)):
                if a[0] == "c" and a[1] in (0, 1):
                    if kind == "&":
                        return b if a[1] == 1 else ("c", 0)
                    if kind == "|":
                        return b if a[1] == 0 else ("c", 1)
            return (kind, first, second)
        if kind == "?":
            condition = self.term(context, term[1], depth)
            if condition[0] == "c" and condition[1] in (0, 1):
                return self.term(context, term[2] if condition[1] else term[3], depth)
            return ("?", condition, self.term(context, term[2], depth), self.term(context, term[3], depth))
        raise BsdlError(f"unknown term {term}")


def find_pad(tracer, context, bit):
    """Context of the kit pad cell whose pad pin is this port bit"""
    module = context[-1][0]
    for instance in module.instances:
        for port, expression in instance.connections.items():
            bits = module.to_bits(expression)
            if ("n",) + bit not in bits:
                continue
            inner = tracer.child(context, instance)
            if inner is None:
                continue
            inner_module = inner[-1][0]
            inner_bit = inner_module.bits(port)[bits.index(("n",) + bit)]
            if inner_module.name.startswith("sg13g2_IOPad"):
                if port != "pad":
                    raise BsdlError(f"{bit} reaches {instance.name} at {port}, not at its pad")
                return inner
            found = find_pad(tracer, inner, inner_bit)
            if found:
                return found
    return None


def pad_drive(tracer, context):
    """Enable and data terms that drive a pad cell's pin, or None for an input"""
    module = context[-1][0]
    drivers = module.drivers.get(("pad", None))
    if not drivers:
        return None
    drive = tracer.term(context, drivers[0])
    if drive[0] == "?" and drive[3] == ("c", "z"):
        return drive[1], drive[2]
    if drive[0] == "?" and drive[2] == ("c", "z"):
        return ("not", drive[1]), drive[3]
    return ("c", 1), drive


# The TAP

def read_tap():
    text = strip_comments(read(TAP_FILE))
    opcodes = {}
    width = None
    for match in re.finditer(r"localparam\s+logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*(\w+)\s*=\s*(\d+)'b([01]+)\s*;", text):
        if match[2] == "IDCODE_VALUE":
            continue
        size = int(match[1]) + 1
        if int(match[3]) != size or len(match[4]) != size:
            raise BsdlError(f"the opcode {match[2]} is not {size} bits wide")
        opcodes[match[2]] = match[4]
        width = width or size
        if size != width:
            raise BsdlError("opcodes of different widths")
    if not opcodes:
        raise BsdlError(f"no opcode localparams in {TAP_FILE}")
    idcode = need(re.search(r"localparam\s+logic\s*\[\s*31\s*:\s*0\s*\]\s*IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text),
                  f"localparam IDCODE_VALUE in {TAP_FILE}")
    idcode = int(idcode[1].replace("_", ""), 16)

    # Instruction register: width, shift direction, capture and reset value
    need(re.search(rf"logic\s*\[\s*{width - 1}\s*:\s*0\s*\]\s*instruction\s*;", text), f"instruction register of {width} bits")
    need(re.search(rf"SHIFT_IR\s*:\s*instruction_shift\s*<=\s*\{{\s*tdi\s*,\s*instruction_shift\s*\[\s*{width - 1}\s*:\s*1\s*\]\s*\}}\s*;", text),
         "Shift-IR into the top bit of instruction_shift")
    need(re.search(r"tdo\s*<=\s*shift_ir\s*\?\s*instruction_shift\s*\[\s*0\s*\]", text), "TDO from instruction_shift[0] in Shift-IR")
    capture = need(re.search(rf"CAPTURE_IR\s*:\s*instruction_shift\s*<=\s*{width}'b([01]{{{width}}})\s*;", text), "the Capture-IR value")[1]
    need(re.search(r"TEST_LOGIC_RESET\s*:\s*instruction\s*<=\s*IDCODE\s*;", text), "IDCODE loaded in Test-Logic-Reset")
    need(re.search(r"negedge\s+trst_n", text), "an asynchronous trst_n")
    need(re.search(r"if\s*\(\s*!\s*trst_n\s*\)", text), "trst_n active low")

    # Data registers by instruction, from the TDO select
    case = need(re.search(r"case\s*\(\s*instruction\s*\)(.*?)endcase", text, re.S), "the case over the instruction")[1]
    selected = {}
    default = None
    for match in re.finditer(r"(\w+)\s*:\s*data_tdo\s*=\s*(\w+)(?:\s*\[\s*0\s*\])?\s*;", case):
        if match[1] == "default":
            default = match[2]
        else:
            if match[1] not in opcodes:
                raise BsdlError(f"the TDO select names {match[1]}, which is no opcode")
            selected[match[1]] = match[2]
    if default is None:
        raise BsdlError("no default in the TDO select")
    missing = set(opcodes) - set(selected)
    if missing:
        raise BsdlError(f"opcodes without a data register: {sorted(missing)}")

    registers = {}
    for register in set(selected.values()) | {default}:
        if register == "boundary_tdo":
            registers[register] = ("BOUNDARY", None)
            continue
        declaration = need(re.search(rf"logic\s*(?:\[\s*(\d+)\s*:\s*0\s*\])?\s*{register}\s*;", text), f"the declaration of {register}")
        length = int(declaration[1]) + 1 if declaration[1] else 1
        if length > 1:
            need(re.search(rf"{register}\s*<=\s*\{{\s*tdi\s*,\s*{register}\s*\[\s*{length - 1}\s*:\s*1\s*\]\s*\}}\s*;", text),
                 f"{register} shifting from tdi toward bit 0")
        else:
            need(re.search(rf"{register}\s*<=\s*tdi\s*;", text), f"{register} shifting from tdi")
        registers[register] = (register, length)
    if registers[default][1] != 1:
        raise BsdlError("the default data register is not one bit long")
    need(re.search(rf"\b{default}\s*<=\s*1'b0\s*;", text), f"{default} capturing 0")
    idcode_register = selected.get("IDCODE")
    if idcode_register is None or registers[idcode_register][1] != 32:
        raise BsdlError("IDCODE does not select a 32-bit register")
    need(re.search(rf"\b{idcode_register}\s*<=\s*IDCODE_VALUE\s*;", text), "the IDCODE register capturing IDCODE_VALUE")
    if idcode & 1 != 1:
        raise BsdlError("bit 0 of the IDCODE is not 1")

    # Every code that no instruction names acts as BYPASS
    taken = set(opcodes.values())
    if len(taken) != len(opcodes):
        raise BsdlError("two instructions share an opcode")
    bypass = [format(code, f"0{width}b") for code in range(2 ** width - 1, -1, -1) if format(code, f"0{width}b") not in taken]
    if "1" * width not in bypass:
        raise BsdlError("the all-ones code is not BYPASS")
    for name in ("EXTEST", "SAMPLE_PRELOAD", "IDCODE"):
        if name not in opcodes:
            raise BsdlError(f"no {name} opcode")
    for name in ("EXTEST", "SAMPLE_PRELOAD"):
        if selected[name] != "boundary_tdo":
            raise BsdlError(f"{name} does not select the boundary register")
    if opcodes["EXTEST"] != "0" * width:
        print(f"note: EXTEST is {opcodes['EXTEST']}, not all zeros")
    return {"width": width, "opcodes": opcodes, "capture": capture, "idcode": idcode, "selected": selected,
            "registers": registers, "default": default, "bypass": bypass}


# The boundary register

def read_boundary(modules):
    module = modules["udb_boundary_scan"]
    text = strip_comments(read(BOUNDARY_FILE))
    length = module.params.get("LENGTH")
    if length is None:
        raise BsdlError(f"no localparam LENGTH in {BOUNDARY_FILE}")
    tdo = need(re.search(r"assign\s+tdo\s*=\s*(\w+)\s*\[([^\]]+)\]\s*;", text), "assign tdo = REGISTER[INDEX]")
    register, tdo_index = tdo[1], evaluate(parse(tdo[2]), module.params)
    shift_up = re.search(rf"{register}\s*<=\s*\{{\s*{register}\s*\[\s*LENGTH\s*-\s*2\s*:\s*0\s*\]\s*,\s*tdi\s*\}}\s*;", text)
    shift_down = re.search(rf"{register}\s*<=\s*\{{\s*tdi\s*,\s*{register}\s*\[\s*LENGTH\s*-\s*1\s*:\s*1\s*\]\s*\}}\s*;", text)
    if shift_up and tdo_index == length - 1:
        number = lambda index: length - 1 - index  # noqa: E731
    elif shift_down and tdo_index == 0:
        number = lambda index: index  # noqa: E731
    else:
        raise BsdlError(f"the shift of {register} does not end at tdo")
    capture = need(re.search(rf"if\s*\(\s*capture_dr\s*\)\s*begin\s*{register}\s*<=\s*(\w+)\s*;", text),
                   f"{register} loaded in Capture-DR")[1]
    return module, register, capture, length, number


def compliance_levels(tracer, modules):
    """Pins that must hold a level for the boundary register to work as 1149.1 says"""
    levels = {}
    chip = ((modules[TOP], None),)
    boundary = None
    for instance in modules[TOP].instances:
        if instance.master == "udb_boundary_scan":
            boundary = tracer.child(chip, instance)
    if boundary is None:
        raise BsdlError("udb_chip has no udb_boundary_scan")
    module = boundary[-1][0]
    reasons = []
    # Clock gates open on their test enable: the register would shift on
    # every tck edge
    for instance in module.instances:
        if instance.master == "udb_clock_gate":
            reasons.append((instance.connections["test_enable"], 0, f"{instance.name} test enable"))
    # Conditions that override the pads
    text = strip_comments(read(BOUNDARY_FILE))
    for match in re.finditer(r"\balways_comb\s*(?=begin\b)", text):
        block = text[match.end():block_end(text, match.end())]
        for condition in re.findall(r"\bif\s*\(\s*(\w+)\s*\)", block):
            reasons.append((("id", condition), 0, f"override of the pads under {condition}"))
    if not reasons:
        raise BsdlError("no test enable or pad override found in the boundary register")
    for expression, value, reason in reasons:
        bits = module.to_bits(expression)
        source = tracer.term(boundary, bits[0])
        if source[0] != "port":
            raise BsdlError(f"{reason} does not come from a pin ({source})")
        levels[source[1:]] = value
    top = modules[TOP]
    order = [bit for port in top.order for bit in top.bits(port)]
    return {bit: levels[bit] for bit in sorted(levels, key=order.index)}


def cell_table(modules, tap):
    """Every boundary cell with its type, port, function and control"""
    tracer = Tracer(modules)
    levels = compliance_levels(tracer, modules)
    module, register, capture, length, number = read_boundary(modules)
    chip_context = ((modules[TOP], None),)
    boundary_instance = [instance for instance in modules[TOP].instances if instance.master == "udb_boundary_scan"][0]
    tracer = Tracer(modules, levels)
    boundary = tracer.child(chip_context, boundary_instance)
    module = boundary[-1][0]

    # Check that the TAP's boundary TDO is this register's TDO
    tap_instance = [instance for instance in modules[TOP].instances if instance.master == "udb_tap"]
    if len(tap_instance) != 1:
        raise BsdlError("udb_chip has not one udb_tap")
    tap_instance = tap_instance[0]
    if boundary_instance.connections.get("tdo") != tap_instance.connections.get("boundary_tdo"):
        raise BsdlError("the TAP's boundary_tdo is not the boundary register's tdo")
    for signal in ("extest", "capture_dr", "shift_dr", "update_dr", "boundary_select"):
        if boundary_instance.connections.get(signal) != tap_instance.connections.get(signal):
            raise BsdlError(f"the boundary register's {signal} is not the TAP's")
    tap_text = strip_comments(read(TAP_FILE))
    need(re.search(r"assign\s+extest\s*=\s*instruction\s*==\s*EXTEST\s*;", tap_text), "extest decoded from EXTEST")
    need(re.search(r"assign\s+boundary_select\s*=\s*instruction\s*==\s*EXTEST\s*\|\|\s*instruction\s*==\s*SAMPLE_PRELOAD\s*;", tap_text),
         "boundary_select decoded from EXTEST and SAMPLE_PRELOAD")

    # Capture sources, followed without fixed pin levels, so that the cells
    # of the compliance pins find their pins too
    cells = {}
    plain = Tracer(modules)
    for index in range(length):
        source = plain.term(boundary, ("n", capture, index))
        update = [bit for bit, data in module.registers.items() if data == ("n", register, index)]
        cells[index] = {"number": number(index), "capture": source, "update": update, "drives": []}

    # Each pad's drive in EXTEST, back to the update registers
    extest = Tracer(modules, levels, {("udb_boundary_scan", "extest"): 1})
    functional = Tracer(modules, levels, {("udb_boundary_scan", "extest"): 0})
    top = modules[TOP]
    pads = {}
    for port in top.order:
        for bit in top.bits(port):
            pad = find_pad(extest, chip_context, bit)
            if pad is None:
                raise BsdlError(f"no pad cell on {port}")
            pads[bit] = pad
            drive = pad_drive(extest, pad)
            if drive is None:
                continue
            for role, term in zip(("enable", "data"), drive):
                inverted = 0
                if role == "enable" and term[0] == "not":
                    term, inverted = term[1], 1
                if term[0] == "c":
                    continue
                if term[0] != "reg" or term[1] != "udb_boundary_scan":
                    # Not from the boundary register: must be the TAP's TDO
                    continue
                data = module.registers.get(term[2:4])
                if data is None or data[0] != "n" or data[1] != register:
                    raise BsdlError(f"the {role} of {port} comes from {term[2]}, which no cell loads")
                cells[data[2]]["drives"].append((role, bit, inverted))
            # Outside EXTEST the pad must not hear the update stage
            normal = pad_drive(functional, pad)
            for term in normal:
                if term[0] == "reg" and term[1] == "udb_boundary_scan":
                    raise BsdlError(f"{port} follows the update stage outside EXTEST")
    return cells, levels, pads, tracer, extest, length


def tap_pins(modules, tracer, pads):
    """The pins of TCK, TMS, TDI, TRST and TDO"""
    top = modules[TOP]
    chip = ((top, None),)
    tap_instance = [instance for instance in top.instances if instance.master == "udb_tap"][0]
    pins = {}
    for signal in ("tck", "tms", "tdi", "trst_n"):
        bits = top.to_bits(tap_instance.connections[signal])
        source = tracer.term(chip, bits[0])
        if source[0] != "port":
            raise BsdlError(f"the TAP's {signal} does not come from a pin but from {source}")
        pins[signal] = source[1]
    found = []
    for bit, pad in pads.items():
        drive = pad_drive(tracer, pad)
        if drive is None:
            continue
        enable, data = drive
        if data[:3] == ("core", "udb_tap", tap_instance.name) and data[3] == "tdo":
            if enable[:3] != ("core", "udb_tap", tap_instance.name) or enable[3] != "tdo_enable":
                raise BsdlError("the TDO pad is not enabled by the TAP's tdo_enable")
            found.append(bit[0])
    if len(found) != 1:
        raise BsdlError(f"the TAP's tdo reaches {len(found)} pins")
    pins["tdo"] = found[0]
    return pins


def loading_block(text, register):
    """Edge, clock and sensitivity of the always_ff block that loads a register"""
    found = []
    for match in re.finditer(r"\balways_ff\s*@\s*\(\s*(posedge|negedge)\s+(\w+)([^)]*)\)\s*(?=begin\b)", text):
        body = text[match.end():block_end(text, match.end())]
        if re.search(rf"\b{register}\b\s*(?:\[[^\]]*\]\s*)?<=", body):
            found.append((match[1], match[2], match[3], body))
    if len(found) != 1:
        raise BsdlError(f"{len(found)} always_ff blocks load {register}")
    return found[0]


def gate_input(text, clock):
    """The clock that a udb_clock_gate takes in for its output clock, else the clock itself"""
    for match in re.finditer(r"\budb_clock_gate\s+\w+\s*\((.*?)\)\s*;", text, re.S):
        ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match[1]))
        if ports.get("clk_out") == clock:
            return need(re.fullmatch(r"\w+", ports.get("clk_in", "")), f"the input clock of the gate of {clock}")[0]
    return clock


def update_edges(modules, tracer, tck, boundary_registers):
    """Check that the instruction and the boundary update stage load on the falling TCK edge"""
    top = modules[TOP]
    chip = ((top, None),)
    checks = [("udb_tap", TAP_FILE, "instruction")]
    checks += [("udb_boundary_scan", BOUNDARY_FILE, register) for register in sorted(boundary_registers)]
    for master, path, register in checks:
        text = strip_comments(read(path))
        edge, clock, sensitivity, body = loading_block(text, register)
        if master == "udb_tap":
            need(re.search(r"negedge\s+trst_n", sensitivity), f"{register} reset by trst_n without TCK")
            reset = need(re.search(r"if\s*\(\s*!\s*trst_n\s*\)\s*(?=begin\b)", body), f"{register} reset by trst_n low")
            need(re.search(rf"\b{register}\s*<=\s*IDCODE\s*;", body[reset.end():block_end(body, reset.end())]),
                 f"{register} reset to IDCODE by trst_n")
        port = gate_input(text, clock)
        instances = [instance for instance in top.instances if instance.master == master]
        if len(instances) != 1 or port not in instances[0].connections:
            raise BsdlError(f"{register}: {port} of {master} is not a port that udb_chip connects")
        source = tracer.term(chip, top.to_bits(instances[0].connections[port])[0])
        falling = {"posedge": ("not", ("port", tck, None)), "negedge": ("port", tck, None)}[edge]
        if source != falling:
            raise BsdlError(f"{register} loads on the {edge} of {port}, which is not the falling edge of {tck}")


# Pins and package

def pad_ring(modules):
    text = read(PAD_RING)
    sides = {}
    for side in ("west", "east", "north", "south"):
        sides[side] = need(re.search(rf"^set {side} \{{([^}}]*)\}}", text, re.M), f"set {side} in {PAD_RING}")[1].split()
    order = need(re.search(r"place_bondpad\b.*\[concat((?:\s+\$\w+_pads)+)\]", text), f"place_bondpad order in {PAD_RING}")[1]
    order = re.findall(r"\$(\w+)_pads", order)
    if sorted(order) != sorted(sides):
        raise BsdlError(f"place_bondpad takes {order}")
    supplies = {}
    for match in re.finditer(r"add_global_connection\s+-net\s+\{(\w+)\}\s+-pin_pattern\s+\{\^(\w+)\$\}", text):
        supplies[match[2].lower()] = match[1]
    pins = []
    for side in order:
        for entry in sides[side]:
            pins.append((entry, side))
    return pins, supplies


def supply_pads(modules):
    # Count the kit's supply cells in the chip, through their wrappers
    counts = {}
    for instance in modules[TOP].instances:
        wrapper = modules.get(instance.master)
        if wrapper is None or not instance.master.startswith("udb_pad_"):
            continue
        for cell in wrapper.instances:
            kind = re.fullmatch(r"sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)", cell.master)
            if kind:
                counts[kind[1]] = counts.get(kind[1], 0) + 1
    return counts


def tck_frequency(port):
    text = read(SDC)
    match = need(re.search(rf"create_clock\s+-name\s+\w+\s+-period\s+([\d.]+)\s+\[get_ports\s+{port}\]", text),
                 f"a clock on {port} in {SDC}")
    return 1e9 / float(match[1])


def bsdl_port(bit):
    name, index = bit
    return name if index is None else f"{name}({index})"


def build():
    paths = sorted(glob.glob(os.path.join(ROOT, "rtl", "**", "*.sv"), recursive=True))
    if not paths:
        raise BsdlError("no RTL found")
    modules = read_modules(paths, TRACED)
    for name in TRACED:
        if name not in modules:
            raise BsdlError(f"no module {name}")
    pad_models = read_modules([KIT_PADS], {name for name in re.findall(r"module\s+(\w+)", read(KIT_PADS))})
    modules.update(pad_models)
    kit_cell_models(modules)
    tap = read_tap()
    cells, levels, pads, tracer, extest, length = cell_table(modules, tap)
    pins = tap_pins(modules, tracer, pads)
    update_edges(modules, tracer, pins["tck"], {bit[0] for cell in cells.values() for bit in cell["update"]})
    top = modules[TOP]

    # Functions of the cells
    table = {}
    enable_cell = {}
    for index, cell in cells.items():
        drives = cell["drives"]
        if any(drive[0] == "enable" for drive in drives):
            if len(drives) != 1:
                raise BsdlError(f"cell {cell['number']} drives {drives}")
            # The pad floats when the cell holds the disable value
            enable_cell[drives[0][1]] = (cell["number"], str(drives[0][2]))
    for index, cell in sorted(cells.items(), key=lambda item: item[1]["number"]):
        number = cell["number"]
        capture = cell["capture"]
        drives = cell["drives"]
        kind = "BC_1" if cell["update"] else "BC_4"
        if drives:
            if len(drives) != 1:
                raise BsdlError(f"cell {number} drives {drives}")
            role, bit, inverted = drives[0]
            if capture[0] == "port":
                raise BsdlError(f"cell {number} drives {bsdl_port(bit)} and captures the pin {capture[1]}")
            if role == "enable":
                table[number] = (kind, "*", "control", str(inverted), None)
            elif bit in enable_cell:
                table[number] = (kind, bsdl_port(bit), "output3", "X", (enable_cell[bit][0], enable_cell[bit][1], "Z"))
            else:
                drive = pad_drive(extest, pads[bit])
                if drive[0] != ("c", 1):
                    raise BsdlError(f"{bsdl_port(bit)} has an enable that no cell drives")
                table[number] = (kind, bsdl_port(bit), "output2", "X", None)
        elif capture[0] == "port":
            if cell["update"]:
                raise BsdlError(f"input cell {number} has an update stage that drives nothing")
            table[number] = ("BC_4", bsdl_port(capture[1:]), "input", "X", None)
        else:
            table[number] = (kind, "*", "internal", "X", None)

    # Enables: each reaches its pad through inverters alone
    for bit, (number, disable) in enable_cell.items():
        enable, _ = pad_drive(extest, pads[bit])
        if enable[0] != "reg" and not (enable[0] == "not" and enable[1][0] == "reg"):
            raise BsdlError(f"the enable of {bsdl_port(bit)} is gated on its way to the pad")

    # Every signal pin but the TAP's has its cells
    tap_ports = set(pins.values())
    for port in top.order:
        if port in tap_ports:
            continue
        for bit in top.bits(port):
            functions = sorted(entry[2] for entry in table.values() if entry[1] == bsdl_port(bit))
            wanted = {"input": [["input"]], "inout": [["input", "output3"]], "output": [["output2"], ["output3"]]}
            if functions not in wanted[top.ports[port]]:
                raise BsdlError(f"{bsdl_port(bit)} ({top.ports[port]}) has the cells {functions}")
    return modules, tap, table, levels, pins, length


def write_bsdl(modules, tap, table, levels, pins, length):
    top = modules[TOP]
    ring, supply_nets = pad_ring(modules)
    counts = supply_pads(modules)
    width = tap["width"]

    # Pin numbers in the order of the pad ring
    numbers = {}
    supplies = {}
    for number, (entry, side) in enumerate(ring, start=1):
        kind = re.fullmatch(r"Vdd|Vss|IOVdd|IOVss", entry)
        if kind:
            net = supply_nets.get(entry.lower())
            if net is None:
                raise BsdlError(f"no global connection for {entry} pads")
            supplies.setdefault(net, []).append(number)
            continue
        match = need(re.fullmatch(r"(\w+)(?:\[(\d+)\])?", entry), f"pad entry {entry}")
        bit = (match[1], int(match[2]) if match[2] else None)
        if bit not in [b for port in top.order for b in top.bits(port)]:
            raise BsdlError(f"the pad ring places {entry}, which is no port")
        if bit in numbers:
            raise BsdlError(f"{entry} twice in the pad ring")
        numbers[bit] = number
    for port in top.order:
        for bit in top.bits(port):
            if bit not in numbers:
                raise BsdlError(f"{bsdl_port(bit)} has no pad in the ring")
    for kind, count in counts.items():
        net = supply_nets[kind.lower()]
        if len(supplies.get(net, [])) != count:
            raise BsdlError(f"{count} {kind} pads in the RTL, {len(supplies.get(net, []))} in the ring")
    if len(ring) != 64:
        raise BsdlError(f"the ring has {len(ring)} pads")

    lines = [
        "-- BSDL description of udb_chip (IEEE 1149.1-2001)",
        "--",
        "-- Generated file, do not edit. Written by scripts/bsdl.py with",
        f"--    {COMMAND}",
        "-- (make bsdl); make check-bsdl fails when this copy differs from what the",
        "-- script writes. Read from:",
        f"--    {TAP_FILE}: opcodes, instruction capture, IDCODE, data registers",
        f"--    {BOUNDARY_FILE}: cell order, capture sources, update stage",
        "--    rtl/chip/udb_chip.sv, rtl/chip/udb_clock_reset.sv, rtl/lib/*.sv and the",
        "--    kit's pad models: the pin of every cell and of the TAP",
        f"--    {PAD_RING}: pin numbers of the package {PACKAGE}",
        f"--    {SDC}: the TCK frequency",
        "--",
        f"-- Package {PACKAGE} numbers the 64 pads of the ring 1 to 64 in the order in",
        "-- which pad_ring.tcl places their bond pads: the west side from south to",
        "-- north, the east side from south to north, the north side from west to",
        "-- east and the south side from west to east.",
        "",
        f"entity {TOP} is",
        "",
        f'   generic (PHYSICAL_PIN_MAP : string := "{PACKAGE}");',
        "",
        "   port (",
    ]
    entries = []
    for port in top.order:
        direction = {"input": "in", "output": "out", "inout": "inout"}[top.ports[port]]
        if port in top.ranges:
            high, low = top.ranges[port]
            entries.append((port, f"{direction} bit_vector ({min(high, low)} to {max(high, low)})"))
        else:
            entries.append((port, f"{direction} bit"))
    for net, numbers_of_net in supplies.items():
        entries.append((net, f"linkage bit_vector (1 to {len(numbers_of_net)})"))
    name_width = max(len(name) for name, _ in entries)
    for position, (name, kind) in enumerate(entries):
        separator = ";" if position + 1 < len(entries) else ""
        lines.append(f"      {name.ljust(name_width)} : {kind}{separator}")
    lines += [
        "   );",
        "",
        "   use STD_1149_1_2001.all;",
        "",
        f'   attribute COMPONENT_CONFORMANCE of {TOP} : entity is "STD_1149_1_2001";',
        "",
        f"   attribute PIN_MAP of {TOP} : entity is PHYSICAL_PIN_MAP;",
        "",
        f"   constant {PACKAGE} : PIN_MAP_STRING :=",
    ]
    maps = []
    for port in top.order:
        if port in top.ranges:
            high, low = top.ranges[port]
            bits = [(port, index) for index in range(min(high, low), max(high, low) + 1)]
            maps.append((port, "(" + ", ".join(str(numbers[bit]) for bit in bits) + ")"))
        else:
            maps.append((port, str(numbers[(port, None)])))
    for net, numbers_of_net in supplies.items():
        maps.append((net, "(" + ", ".join(str(number) for number in numbers_of_net) + ")"))
    lines += wrap_entries([f"{name.ljust(name_width)} : {value}" for name, value in maps], "      ")
    tck = tck_frequency(pins["tck"])
    lines += [
        "",
        f"   attribute TAP_SCAN_IN    of {pins['tdi']} : signal is true;",
        f"   attribute TAP_SCAN_OUT   of {pins['tdo']} : signal is true;",
        f"   attribute TAP_SCAN_MODE  of {pins['tms']} : signal is true;",
        f"   attribute TAP_SCAN_CLOCK of {pins['tck']} : signal is ({tck / 1e6:.1f}e6, BOTH);",
        f"   attribute TAP_SCAN_RESET of {pins['trst_n']} : signal is true;",
        "",
        "   -- The boundary register works as 1149.1 says only with these pins low:",
        "   -- test_mode turns the pads over to scan test, and scan_en opens the",
        "   -- clock gates of the TAP and of the boundary register.",
        f"   attribute COMPLIANCE_PATTERNS of {TOP} : entity is",
        f'      "({", ".join(bsdl_port(bit) for bit in levels)}) ({"".join(str(value) for value in levels.values())})";',
        "",
        "   -- The instruction register and the boundary register's update stage",
        "   -- load on the falling edge of TCK in Update-IR and Update-DR, and TCK",
        "   -- may stop low in any state. jtag_trst_n low and Test-Logic-Reset",
        "   -- select IDCODE.",
        f"   attribute INSTRUCTION_LENGTH of {TOP} : entity is {width};",
        "",
        f"   attribute INSTRUCTION_OPCODE of {TOP} : entity is",
    ]
    instructions = []
    for name, code in sorted(tap["opcodes"].items(), key=lambda item: item[1]):
        for bsdl_name in STANDARD_NAMES.get(name, [name]):
            instructions.append((bsdl_name, code))
    instructions.append(("BYPASS", ", ".join(tap["bypass"])))
    instruction_width = max(len(name) for name, _ in instructions)
    lines += wrap_entries([f"{name.ljust(instruction_width)} ({code})" for name, code in instructions], "      ")
    idcode = format(tap["idcode"], "032b")
    lines += [
        "",
        f'   attribute INSTRUCTION_CAPTURE of {TOP} : entity is "{tap["capture"]}";',
        "",
        f"   attribute IDCODE_REGISTER of {TOP} : entity is",
        f'      "{idcode[0:4]}" &              -- version',
        f'      "{idcode[4:20]}" &  -- part number',
        f'      "{idcode[20:31]}" &       -- manufacturer',
        f'      "{idcode[31]}";                  -- required by 1149.1',
        "",
        f"   attribute REGISTER_ACCESS of {TOP} : entity is",
    ]
    # The standard instructions' registers are the standard's; the TAP's own
    # instructions name registers of their own
    entries = []
    for name, register in sorted(tap["selected"].items(), key=lambda item: tap["opcodes"][item[0]]):
        if name in STANDARD_NAMES:
            continue
        if register in ("boundary_tdo", tap["default"]) or register == tap["selected"]["IDCODE"]:
            standard = {"boundary_tdo": "BOUNDARY", tap["default"]: "BYPASS"}.get(register, "DEVICE_ID")
            entries.append(f"{standard} ({name})")
        else:
            entries.append(f"{name}_REG[{tap['registers'][register][1]}] ({name})")
    lines += wrap_entries(entries, "      ")
    lines += [
        "",
        f"   attribute BOUNDARY_LENGTH of {TOP} : entity is {length};",
        "",
        "   -- Cell 0 is nearest TDO. Input cells observe only; the output and",
        "   -- control cells drive the pads in EXTEST, and a pad floats while its",
        "   -- control cell holds the disable value.",
        f"   attribute BOUNDARY_REGISTER of {TOP} : entity is",
        "      --num cell  port       function  safe ccell disval rslt",
    ]
    rows = []
    for number in range(length):
        kind, port, function, safe, control = table[number]
        text = f"{str(number).rjust(3)} ({kind}, {(port + ',').ljust(10)} {(function + ',').ljust(9)} {safe}"
        if control:
            text += f", {str(control[0]).rjust(3)}, {control[1]}, {control[2]}"
        rows.append(text + ")")
    lines += wrap_entries(rows, "      ")
    lines += ["", f"end {TOP};", ""]
    return "\n".join(lines)


def wrap_entries(entries, indent):
    lines = []
    for position, entry in enumerate(entries):
        last = position + 1 == len(entries)
        lines.append(f'{indent}"{entry}{"" if last else ", "}"{";" if last else " &"}')
    return lines


def main():
    parser = argparse.ArgumentParser(description="write the chip's BSDL from its RTL")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="write the BSDL here")
    group.add_argument("--check", help="compare with this committed copy")
    arguments = parser.parse_args()
    try:
        text = write_bsdl(*build())
    except BsdlError as error:
        fail(str(error))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"PASS: wrote {arguments.out}")
        return
    with open(arguments.check) as handle:
        committed = handle.read()
    if committed != text:
        diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.check, "generated", lineterm="")
        for line in list(diff)[:60]:
            print(line)
        fail(f"{arguments.check} differs from what scripts/bsdl.py writes; run make bsdl")
    print(f"PASS: {arguments.check} is what scripts/bsdl.py writes")


if __name__ == "__main__":
    main()
