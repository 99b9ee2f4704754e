#!/usr/bin/env python3
"""Register changes between two syntheses"""

import argparse
import glob
import gzip
import hashlib
import itertools
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
DEFAULT_LIBERTY = [os.path.join(LIBERTY_DIR, "asap7sc7p5t_*VT_SS_nldm_*.lib*"),
                   os.path.join(LIBERTY_DIR, "fakeram*.lib")]
DEFAULT_MACROS = "fakeram7_64x256,fakeram_256x128,fakeram7_128x64"
# Only scan_en is held: the capture test runs with scan_mode at 1 and scan_en at 0, and its check compares the
# registers with the patched netlist there, so the edits must be right for both values of scan_mode (a list proved
# with scan_mode held at 0 differed in 44 registers with it free, and 18 of them failed the capture simulation).
DEFAULT_HOLD = ("scan_en=0",)
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
TIE_CELLS = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "eco_diff")
ZERO = "'0"
ONE = "'1"

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
PIN_START = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
BUS_TYPE = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")
BIT_INDEX = re.compile(r"\[(\d+)\]$")
STATUS_CLOCK = 1
STATUS_UNDRIVEN = 2


class CheckError(Exception):
    pass


def log(message):
    print(f"eco diff: {message}", flush=True)


def module_of(register):
    return register.split(".", 1)[0] if "." in register else "top"


# Liberty expressions

def compile_function(text, names):
    """Python source of a Liberty Boolean expression over positional variables v0, v1, ..."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()]|\d+|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        value = parse_primary()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise CheckError(f"function '{text}' has an unbalanced parenthesis")
            return value
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        if token in names:
            return f"v{names.index(token)}"
        raise CheckError(f"function '{text}' names '{token}', which is not a pin of the cell")

    source = parse_or()
    if position != len(tokens):
        raise CheckError(f"function '{text}' has trailing text '{' '.join(tokens[position:])}'")
    return source


def make_function(source, count):
    arguments = "".join(f", v{index}" for index in range(count))
    return eval(f"lambda M{arguments}: {source}", {"__builtins__": {}})


def truth(function, count):
    """Output column of a compiled function over every input combination, first input most significant."""
    column = []
    for row in range(1 << count):
        bits = [(row >> (count - 1 - index)) & 1 for index in range(count)]
        column.append(function(1, *bits) & 1)
    return tuple(column)


# Liberty cells

class Master:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.kind = None
        self.directions = {}
        self.pin_bits = defaultdict(list)
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.signatures = {}
        self.single = None
        self.flop = None
        self.gate = None


def liberty_files(patterns):
    files = []
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            if path not in files:
                files.append(path)
    if not files:
        raise CheckError(f"no Liberty file matches {' '.join(patterns)}")
    return files


def read_library(patterns, masters, macros):
    found = {}
    for path in liberty_files(patterns):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.end(), match[1]) for match in CELL_START.finditer(text)]
        types = None
        for index, (_, body_start, name) in enumerate(starts):
            if name not in masters or name in found:
                continue
            if types is None:
                types = {match[1]: match[2] for match in BUS_TYPE.finditer(text)}
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            found[name] = read_cell(name, text[body_start:end], types, name in macros)
    missing = sorted(set(masters) - set(found))
    if missing:
        raise CheckError(f"unknown cell {', '.join(missing[:10])}: not in any Liberty file given")
    return found


def bus_bits(master, pin, body, types):
    kind = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", body)
    if not kind or kind[1] not in types:
        raise CheckError(f"{master}: bus {pin} has no readable bus_type")
    first = re.search(r"bit_from\s*:\s*(\d+)", types[kind[1]])
    last = re.search(r"bit_to\s*:\s*(\d+)", types[kind[1]])
    if not first or not last:
        raise CheckError(f"{master}: bus type {kind[1]} has no bit range")
    step = -1 if int(first[1]) >= int(last[1]) else 1
    return [f"{pin}[{bit}]" for bit in range(int(first[1]), int(last[1]) + step, step)]


def read_cell(name, body, types, is_macro):
    master = Master(name)
    area = re.search(r"\barea\s*:\s*([-\d.eE+]+)", body)
    if not area:
        raise CheckError(f"{name} has no area in the Liberty")
    master.area = float(area[1])
    if re.search(r"\btest_cell\s*\(", body):
        raise CheckError(f"{name} has a test_cell group, which this reader does not follow")

    # Collect pin directions, functions and clock gate roles
    pins = list(PIN_START.finditer(body))
    functions = {}
    roles = {}
    state_functions = {}
    for index, match in enumerate(pins):
        segment = body[match.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", segment)
        if not direction:
            continue
        pin = match[2]
        if direction[1] == "internal":
            continue
        if direction[1] not in ("input", "output"):
            raise CheckError(f"{name}: pin {pin} is {direction[1]}, which this reader does not follow")
        bits = bus_bits(name, pin, segment, types) if match[1] == "bus" else [pin]
        for bit in bits:
            master.directions[bit] = direction[1]
            master.pin_bits[pin].append(bit)
            (master.inputs if direction[1] == "input" else master.outputs).append(bit)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", segment)
        if function:
            functions[pin] = function[1]
        state = re.search(r"state_function\s*:\s*\"([^\"]*)\"", segment)
        if state:
            state_functions[pin] = state[1]
        for role in ("clock", "enable", "test", "out"):
            if re.search(rf"clock_gate_{role}_pin\s*:\s*true", segment):
                roles[role] = pin
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
    latch = re.search(r"\blatch\s*\(", body)
    table = re.search(r"statetable\s*\(\s*\"([^\"]+)\"\s*,\s*\"([^\"]+)\"\s*\)\s*\{(.*?)\}", body, re.S)

    if is_macro:
        master.kind = "macro"
    elif re.search(r"clock_gating_integrated_cell\s*:", body):
        master.kind = "gate"
        master.gate = read_gate(name, roles, table)
    elif flop:
        master.kind = "flop"
        master.flop = read_flop(name, master, flop, functions)
    elif latch or table:
        raise CheckError(f"{name} is a latch or state table cell, which this reader does not follow")
    else:
        master.kind = "logic"
        for pin in master.outputs:
            if pin not in functions:
                raise CheckError(f"{name}: output {pin} has no function")
            source = compile_function(functions[pin], master.inputs)
            master.functions[pin] = make_function(source, len(master.inputs))
            master.signatures[pin] = source
        if not master.inputs:
            master.kind = "tie"
        elif len(master.inputs) == 1 and len(master.outputs) == 1:
            column = truth(master.functions[master.outputs[0]], 1)
            master.single = {(0, 1): "buffer", (1, 0): "inverter"}.get(column)
    return master


def read_flop(name, master, flop, functions):
    state, state_bar, group = flop[1], flop[2], flop[3]
    if re.search(r"\b(clear|preset)\s*:", group):
        raise CheckError(f"{name} has an asynchronous clear or preset, which this reader does not follow")
    clocked = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", group)
    following = re.search(r"next_state\s*:\s*\"([^\"]+)\"", group)
    if not clocked or not following:
        raise CheckError(f"{name}: ff group without clocked_on or next_state")
    clocks = [pin for pin in master.inputs if re.search(rf"\b{pin}\b", clocked[1])]
    if len(clocks) != 1:
        raise CheckError(f"{name}: clocked_on '{clocked[1]}' does not name one input pin")
    scan = [pin for pin in ("SE", "SI") if pin in master.inputs]
    data = [pin for pin in master.inputs if pin not in clocks and pin not in scan]
    if len(data) != 1:
        raise CheckError(f"{name}: inputs {', '.join(data)} besides the clock and scan pins; one data pin expected")

    # Evaluate the next state in functional mode, SE low, for either SI
    names = master.inputs
    next_state = make_function(compile_function(following[1], names), len(names))
    polarity = set()
    for data_value in (0, 1):
        for scan_value in (0, 1):
            values = {pin: 0 for pin in names}
            values[data[0]] = data_value
            if "SI" in values:
                values["SI"] = scan_value
            polarity.add((data_value, next_state(1, *[values[pin] for pin in names]) & 1))
    if polarity == {(0, 0), (1, 1)}:
        stored_inverted = 0
    elif polarity == {(0, 1), (1, 0)}:
        stored_inverted = 1
    else:
        raise CheckError(f"{name}: next_state '{following[1]}' with SE low does not follow {data[0]}")

    # Express each output against the value sampled from the data pin
    inverted = {}
    for pin in master.outputs:
        if pin not in functions:
            raise CheckError(f"{name}: output {pin} has no function")
        output = make_function(compile_function(functions[pin], [state, state_bar]), 2)
        column = []
        for sampled in (0, 1):
            internal = sampled ^ stored_inverted
            column.append(output(1, internal, internal ^ 1) & 1)
        if column not in ([0, 1], [1, 0]):
            raise CheckError(f"{name}: output {pin} does not follow the stored state")
        inverted[pin] = column == [1, 0]
    return {"clock": clocks[0], "data": data[0], "scan": scan, "inverted": inverted}


def read_gate(name, roles, table):
    for role in ("clock", "enable", "out"):
        if role not in roles:
            raise CheckError(f"{name}: the Liberty names no clock gate {role} pin")
    if not table:
        raise CheckError(f"{name}: clock gate without a state table")
    inputs = table[1].split()
    rows_text = re.search(r"table\s*:\s*\"(.*?)\"", table[3].replace("\\\n", " "), re.S)
    if not rows_text:
        raise CheckError(f"{name}: unreadable state table")
    rows = []
    for row in rows_text[1].replace("\\", " ").split(","):
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(inputs):
            raise CheckError(f"{name}: unreadable state table row '{row.strip()}'")
        rows.append(parts)

    # Read the latch value while the clock is low, which the next rising edge passes on
    test = roles.get("test")
    controls = [roles["enable"]] + ([test] if test else [])
    column = []
    for combination in range(1 << len(controls)):
        values = {roles["clock"]: 0}
        for index, pin in enumerate(controls):
            values[pin] = (combination >> (len(controls) - 1 - index)) & 1
        results = set()
        for given, _, result in rows:
            if all(symbol == "-" or (pin in values and symbol == "LH"[values[pin]]) for pin, symbol in zip(inputs, given)):
                results.add(result[0])
        if len(results) != 1 or not results <= {"L", "H"}:
            raise CheckError(f"{name}: state table gives {sorted(results)} for {values}")
        column.append(1 if results.pop() == "H" else 0)
    terms = []
    for combination, value in enumerate(column):
        if value:
            literals = []
            for index in range(len(controls)):
                bit = (combination >> (len(controls) - 1 - index)) & 1
                literals.append(f"v{index}" if bit else f"(M ^ v{index})")
            terms.append("(" + " & ".join(literals) + ")")
    source = " | ".join(terms) if terms else "0"
    return {"clock": roles["clock"], "enable": roles["enable"], "test": test, "out": roles["out"],
            "function": make_function(source, len(controls)), "signature": source}


# Netlists

class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.scalars = set()
        self.implicit = set()
        self.assigns = []
        self.instances = []


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    text = COMMENT.sub(lambda match: "\n" * match[0].count("\n"), text)
    tokens = TOKEN.findall(text)
    tokens.append("")
    netlist = Netlist(path)
    position = 0

    def where(index):
        count = 0
        for match in TOKEN.finditer(text):
            if count == index:
                return f"{path}:{text.count(chr(10), 0, match.start()) + 1}"
            count += 1
        return f"{path}: at the end"

    def fail(index, message):
        raise CheckError(f"{where(index)}: {message}")

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            fail(position, f"expected '{symbol}', found '{tokens[position]}'")
        position += 1

    def identifier(index):
        token = tokens[index]
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            fail(index, f"expected a name, found '{token}'")
        return token

    def number():
        nonlocal position
        if not tokens[position].isdigit():
            fail(position, f"expected a number, found '{tokens[position]}'")
        position += 1
        return int(tokens[position - 1])

    def constant(token, index):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
        digits = match[3].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            fail(index, f"constant {token} holds x or z")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match[2].lower()])
        width = int(match[1]) if match[1] else 32
        return [ONE if (value >> bit) & 1 else ZERO for bit in range(width - 1, -1, -1)]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression())
                if tokens[position] != ",":
                    break
                position += 1
            expect("}")
            return bits
        if "'" in token:
            position += 1
            return constant(token, position - 1)
        start = position
        name = identifier(position)
        position += 1
        if tokens[position] == "[":
            position += 1
            high = number()
            low = high
            if tokens[position] == ":":
                position += 1
                low = number()
            expect("]")
            if name not in netlist.ranges:
                fail(start, f"part select of {name}, which is not declared as a vector")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name not in netlist.scalars:
            netlist.implicit.add(name)
        return [name]

    # Module header
    expect("module")
    netlist.module = identifier(position)
    position += 1
    header = []
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] in ("input", "output", "inout"):
                fail(position, "ANSI port declarations are not read")
            header.append(identifier(position))
            position += 1
            if tokens[position] == ",":
                position += 1
        position += 1
    expect(";")

    # Module items
    while True:
        word = tokens[position]
        if word == "endmodule":
            position += 1
            break
        if word == "":
            fail(position, "no endmodule")
        if word in ("input", "output", "inout", "wire"):
            position += 1
            if word != "wire" and tokens[position] == "wire":
                position += 1
            width = None
            if tokens[position] == "[":
                position += 1
                high = number()
                expect(":")
                low = number()
                expect("]")
                width = (high, low)
            while True:
                name = identifier(position)
                position += 1
                if width:
                    netlist.ranges[name] = width
                else:
                    netlist.scalars.add(name)
                if word != "wire":
                    netlist.directions[name] = word
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        elif word == "assign":
            position += 1
            while True:
                start = position
                left = expression()
                expect("=")
                right = expression()
                if len(left) != len(right):
                    fail(start, f"assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        elif word in ("reg", "supply0", "supply1", "tri", "parameter", "localparam", "always", "initial", "generate",
                      "module", "function", "task", "defparam"):
            fail(position, f"'{word}' is not read in a flat structural netlist")
        else:
            start = position
            master = identifier(position)
            position += 1
            if tokens[position] == "#":
                fail(position, "instance parameters are not read")
            name = identifier(position)
            position += 1
            expect("(")
            pins = {}
            if tokens[position] != ")":
                while True:
                    if tokens[position] != ".":
                        fail(position, f"{name}: positional connections are not read")
                    position += 1
                    pin = identifier(position)
                    position += 1
                    expect("(")
                    bits = [] if tokens[position] == ")" else expression()
                    expect(")")
                    if pin in pins:
                        fail(start, f"{name}: pin {pin} connected twice")
                    pins[pin] = bits
                    if tokens[position] != ",":
                        break
                    position += 1
            expect(")")
            expect(";")
            netlist.instances.append((master, name, pins))
    if tokens[position] != "":
        fail(position, "text after endmodule; a flat netlist holds one module")
    for name in header:
        if name not in netlist.directions:
            fail(0, f"port {name} has no direction")
    netlist.ports = header
    for name, (high, low) in netlist.ranges.items():
        step = -1 if high >= low else 1
        for bit in range(high, low + step, step):
            if f"{name}[{bit}]" in netlist.scalars:
                raise CheckError(f"{path}: {name}[{bit}] is both a bit of a vector and an escaped scalar")
    return netlist


# Linked designs

class Design:
    def __init__(self, label, netlist, library, synthesized_gate):
        self.label = label
        self.path = netlist.path
        self.net_index = {ZERO: 0, ONE: 1}
        self.net_names = [ZERO, ONE]
        self.inputs = set()
        self.outputs = set()
        self.output_bits = {}
        self.implicit = len(netlist.implicit)

        # Resolve assigns onto their sources
        alias = {}
        for left, right in netlist.assigns:
            if left in (ZERO, ONE):
                raise CheckError(f"{self.path}: assign to a constant")
            if left in alias:
                raise CheckError(f"{self.path}: {left} is assigned twice")
            alias[left] = right

        def resolve(bit):
            seen = 0
            while bit in alias:
                bit = alias[bit]
                seen += 1
                if seen > len(alias):
                    raise CheckError(f"{self.path}: assigns form a loop at {bit}")
            return bit

        def net(bit):
            bit = resolve(bit)
            index = self.net_index.get(bit)
            if index is None:
                index = len(self.net_names)
                self.net_index[bit] = index
                self.net_names.append(bit)
            return index

        # Ports
        for name, direction in netlist.directions.items():
            if direction == "inout":
                raise CheckError(f"{self.path}: inout port {name} is not read")
            if name in netlist.ranges:
                high, low = netlist.ranges[name]
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            for bit in bits:
                if direction == "input":
                    if bit in alias:
                        raise CheckError(f"{self.path}: input {bit} is assigned")
                    self.inputs.add(net(bit))
                else:
                    self.outputs.add(net(bit))
                    self.output_bits[bit] = net(bit)

        # Cells
        self.cell_names = []
        self.masters = []
        self.pins_in = []
        self.pins_out = []
        self.kinds = []
        self.registers = {}
        for master_name, name, pins in netlist.instances:
            master = library[master_name]
            connected_in = {}
            connected_out = {}
            for pin, bits in pins.items():
                pin_bits = master.pin_bits.get(pin)
                if not pin_bits:
                    raise CheckError(f"{self.path}: {name}: {master_name} has no pin {pin}")
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    raise CheckError(f"{self.path}: {name}: {len(bits)} bits on {master_name}/{pin} of "
                                     f"{len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    if master.directions[pin_bit] == "input":
                        connected_in[pin_bit] = net(bit)
                    else:
                        if bit in (ZERO, ONE):
                            raise CheckError(f"{self.path}: {name}/{pin_bit} drives a constant")
                        connected_out[pin_bit] = net(bit)
            self.cell_names.append(name)
            self.masters.append(master)
            self.pins_in.append(connected_in)
            self.pins_out.append(connected_out)
            self.kinds.append(master.kind)
            if master.kind == "flop":
                register = name.split("$", 1)[0]
                if register in self.registers:
                    raise CheckError(f"{self.path}: two flops of register {register}")
                self.registers[register] = len(self.cell_names) - 1

        # Drivers and loads
        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        for cell, outputs in enumerate(self.pins_out):
            for pin, index in outputs.items():
                if index in self.inputs:
                    raise CheckError(f"{self.path}: {self.cell_names[cell]}/{pin} drives input port "
                                     f"{self.net_names[index]}")
                if self.driver[index] is not None:
                    other = self.driver[index]
                    raise CheckError(f"{self.path}: net {self.net_names[index]} is driven by "
                                     f"{self.cell_names[other[0]]}/{other[1]} and {self.cell_names[cell]}/{pin}")
                self.driver[index] = (cell, pin)
        for cell, inputs in enumerate(self.pins_in):
            for pin, index in inputs.items():
                self.loads[index].append((cell, pin))

        # Boundary key of each net that starts a cone
        self.boundary = {}
        for index in self.inputs:
            self.boundary[index] = (f"port:{self.net_names[index]}", 0)
        for register, cell in self.registers.items():
            flop = self.masters[cell].flop
            for pin, index in self.pins_out[cell].items():
                self.boundary[index] = (f"reg:{register}", 1 if flop["inverted"][pin] else 0)
        for cell, kind in enumerate(self.kinds):
            if kind == "macro":
                for pin, index in self.pins_out[cell].items():
                    self.boundary[index] = (f"macro:{self.cell_names[cell]}/{pin}", 0)
        self.keys = {key for key, _ in self.boundary.values()}
        self.synthesized_gate = synthesized_gate

    def cell_inputs(self, cell):
        return self.pins_in[cell].values()

    def stable_gate(self, cell):
        return not self.synthesized_gate.search(self.cell_names[cell])

    # Trace a clock pin back to its first clock gate through buffers and inverters
    def trace_clock(self, index):
        parity = 0
        for _ in range(10000):
            if index in self.inputs:
                return None, ("port", self.net_names[index]), parity
            source = self.driver[index]
            if source is None:
                return None, ("undriven", self.net_names[index]), parity
            cell = source[0]
            kind = self.kinds[cell]
            if kind == "gate":
                return cell, None, parity
            master = self.masters[cell]
            if kind == "logic" and master.single:
                parity ^= master.single == "inverter"
                following = self.pins_in[cell].get(master.inputs[0])
                if following is None:
                    return None, ("unconnected", self.cell_names[cell]), parity
                index = following
                continue
            return None, (kind, self.cell_names[cell]), parity
        raise CheckError(f"{self.path}: clock trace does not end")

    def upstream(self, gate):
        """Stable names on the clock path above a gate, up to its source."""
        path = []
        for _ in range(100):
            clock = self.pins_in[gate].get(self.masters[gate].gate["clock"])
            if clock is None:
                path.append(("unconnected", self.cell_names[gate]))
                break
            above, source, parity = self.trace_clock(clock)
            if above is None:
                path.append(source + (parity,))
                break
            path.append(("gate", self.cell_names[above] if self.stable_gate(above) else "synthesized", parity))
            gate = above
        return tuple(path)

    def clocking(self):
        """First clock gate, parity and source of every register."""
        self.register_gate = {}
        self.gate_members = defaultdict(list)
        for register, cell in self.registers.items():
            clock = self.pins_in[cell].get(self.masters[cell].flop["clock"])
            if clock is None:
                raise CheckError(f"{self.path}: register {register} has no clock")
            gate, source, parity = self.trace_clock(clock)
            self.register_gate[register] = (gate, source, parity)
            if gate is not None:
                self.gate_members[gate].append(register)

    def levelize(self):
        """Order the logic cells and clock gate enables so that every cell follows its drivers."""
        self.enable_net = {}
        for cell, kind in enumerate(self.kinds):
            if kind == "gate":
                self.enable_net[cell] = len(self.net_names)
                self.net_names.append(f"{self.cell_names[cell]}#enable")
                self.driver.append((cell, "#enable"))
                self.loads.append([])
        nodes = [cell for cell, kind in enumerate(self.kinds) if kind in ("logic", "tie", "gate")]
        waiting = {}
        followers = defaultdict(list)
        for cell in nodes:
            count = 0
            for index in self.cell_inputs(cell):
                source = self.driver[index]
                if source is not None and self.kinds[source[0]] in ("logic", "tie") and source[1] != "#enable":
                    count += 1
                    followers[source[0]].append(cell)
            waiting[cell] = count
        ready = [cell for cell in nodes if waiting[cell] == 0]
        order = []
        while ready:
            cell = ready.pop()
            order.append(cell)
            for follower in followers.get(cell, ()):
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        if len(order) != len(nodes):
            stuck = [self.cell_names[cell] for cell in nodes if waiting[cell] > 0][:5]
            raise CheckError(f"{self.path}: combinational loop through {', '.join(stuck)}")
        self.order = order
        self.position = {cell: rank for rank, cell in enumerate(order)}

    def simulate(self, stimulus, key_ids, one_sided, cap, held, full=True):
        """Values, capped supports, one-sided boundary sets and structure hashes of every net."""
        count = len(self.net_names)
        mask = stimulus.mask
        if not full:
            self.resimulate(stimulus, held)
            return
        values = [None] * count
        status = [STATUS_UNDRIVEN] * count
        support = [frozenset()] * count
        sided = [frozenset()] * count
        shape = [0] * count
        empty = frozenset()
        for index, constant in ((0, 0), (1, mask)):
            values[index] = constant
            status[index] = 0
            shape[index] = hash(("constant", constant != 0))
        for index, (key, inverted) in self.boundary.items():
            status[index] = 0
            if key in held:
                values[index] = mask if held[key] else 0
                shape[index] = hash(("constant", held[key] != 0))
                continue
            values[index] = stimulus.value(key) ^ (mask if inverted else 0)
            key_id = key_ids.setdefault(key, len(key_ids))
            support[index] = frozenset((key_id,))
            if key in one_sided:
                sided[index] = frozenset((key,))
            shape[index] = hash(("boundary", key, inverted))
        for cell, kind in enumerate(self.kinds):
            if kind == "gate":
                for index in self.pins_out[cell].values():
                    status[index] = STATUS_CLOCK

        for cell in self.order:
            master = self.masters[cell]
            if self.kinds[cell] == "gate":
                gate = master.gate
                pins = [gate["enable"]] + ([gate["test"]] if gate["test"] else [])
                outputs = [(gate["function"], self.enable_net[cell], gate["signature"])]
            else:
                pins = master.inputs
                outputs = [(master.functions[pin], self.pins_out[cell][pin], master.signatures[pin])
                           for pin in master.outputs if pin in self.pins_out[cell]]
            nets = []
            for pin in pins:
                index = self.pins_in[cell].get(pin)
                if index is None:
                    raise CheckError(f"{self.path}: {self.cell_names[cell]}/{pin} is not connected")
                nets.append(index)
            worst = max((status[index] for index in nets), default=0)
            if worst:
                for _, index, _ in outputs:
                    status[index] = worst
                continue
            arguments = [values[index] for index in nets]
            joined = empty
            wide = False
            for index in nets:
                if support[index] is None:
                    wide = True
                    break
                joined = joined | support[index]
            if wide or len(joined) > cap:
                joined = None
            reads = empty
            for index in nets:
                if sided[index]:
                    reads = reads | sided[index]
            shapes = tuple(shape[index] for index in nets)
            for function, index, signature in outputs:
                values[index] = function(mask, *arguments)
                status[index] = 0
                support[index] = joined
                sided[index] = reads
                if master.single == "buffer":
                    shape[index] = shapes[0]
                else:
                    shape[index] = hash((signature, shapes))
        self.values = values
        self.status = status
        self.support = support
        self.sided = sided
        self.shape = shape

    def resimulate(self, stimulus, held):
        """Values alone for new vectors, on the order and status of the first run."""
        mask = stimulus.mask
        values = [None] * len(self.net_names)
        values[0] = 0
        values[1] = mask
        for index, (key, inverted) in self.boundary.items():
            if key in held:
                values[index] = mask if held[key] else 0
            else:
                values[index] = stimulus.value(key) ^ (mask if inverted else 0)
        status = self.status
        for cell in self.order:
            master = self.masters[cell]
            if self.kinds[cell] == "gate":
                gate = master.gate
                pins = [gate["enable"]] + ([gate["test"]] if gate["test"] else [])
                outputs = [(gate["function"], self.enable_net[cell])]
            else:
                pins = master.inputs
                outputs = [(master.functions[pin], self.pins_out[cell][pin])
                           for pin in master.outputs if pin in self.pins_out[cell]]
            nets = [self.pins_in[cell][pin] for pin in pins]
            if any(status[index] for index in nets):
                continue
            arguments = [values[index] for index in nets]
            for function, index in outputs:
                values[index] = function(mask, *arguments)
        self.values = values

    def signal(self, index, what):
        if self.status[index] == STATUS_CLOCK:
            raise CheckError(f"{self.path}: {what} reads a clock")
        if self.status[index] == STATUS_UNDRIVEN:
            raise CheckError(f"{self.path}: {what} reads an undriven net ({self.net_names[index]})")
        return index

    def data_net(self, register):
        cell = self.registers[register]
        index = self.pins_in[cell].get(self.masters[cell].flop["data"])
        if index is None:
            raise CheckError(f"{self.path}: register {register} has no data connection")
        return self.signal(index, f"register {register}")

    def cone(self, roots):
        """Logic cells, tie cells and boundary nets behind some nets."""
        cells = set()
        ties = set()
        boundary = set()
        stack = list(roots)
        seen = set()
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            if index in self.boundary:
                boundary.add(index)
                continue
            if index in (0, 1):
                continue
            source = self.driver[index]
            if source is None:
                raise CheckError(f"{self.path}: cone reaches undriven net {self.net_names[index]}")
            cell, pin = source
            kind = self.kinds[cell]
            if kind == "tie":
                ties.add(cell)
                continue
            if kind == "gate" and pin == "#enable":
                gate = self.masters[cell].gate
                for role in ("enable", "test"):
                    if gate[role] and gate[role] in self.pins_in[cell]:
                        stack.append(self.pins_in[cell][gate[role]])
                continue
            if kind != "logic":
                raise CheckError(f"{self.path}: cone reaches {kind} {self.cell_names[cell]}/{pin}")
            cells.add(cell)
            stack.extend(self.cell_inputs(cell))
        return cells, ties, boundary

    def cone_value(self, root, assignment, mask, held):
        """Value of one net with the boundary values given by key."""
        cells, ties, boundary = self.cone([root])
        values = {0: 0, 1: mask}
        for index in boundary:
            key, inverted = self.boundary[index]
            if key in held:
                values[index] = mask if held[key] else 0
            else:
                values[index] = assignment[key] ^ (mask if inverted else 0)
        for cell in ties:
            master = self.masters[cell]
            for pin, index in self.pins_out[cell].items():
                values[index] = master.functions[pin](mask)
        for cell in sorted(cells, key=self.position.__getitem__):
            master = self.masters[cell]
            arguments = [values[self.pins_in[cell][pin]] for pin in master.inputs]
            for pin, index in self.pins_out[cell].items():
                values[index] = master.functions[pin](mask, *arguments)
        if root in values:
            return values[root]
        cell = self.driver[root][0]
        gate = self.masters[cell].gate
        arguments = [values[self.pins_in[cell][gate[role]]] for role in ("enable", "test") if gate[role]]
        return gate["function"](mask, *arguments)


# Stimulus

class Stimulus:
    """Random boundary values by name, in three parts: independent, bit-index shared, and shared with noise.

    The shared parts give every signal of the same bit index one value per vector, so that equality
    comparisons between words (UQIDs, pointers) see both outcomes.
    """

    def __init__(self, vectors, seed):
        self.vectors = vectors
        third = vectors // 3
        self.parts = (third, third, vectors - 2 * third)
        self.mask = (1 << vectors) - 1
        self.seed = seed
        self.cache = {}
        self.shared = {}

    def generator(self, text):
        digest = hashlib.blake2b(f"{self.seed}:{text}".encode(), digest_size=16).digest()
        return random.Random(int.from_bytes(digest, "big"))

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        own, same, noisy = self.parts
        draw = self.generator(key)
        value = draw.getrandbits(own)
        index = BIT_INDEX.search(key)
        if index is None:
            value |= draw.getrandbits(same + noisy) << own
        else:
            if index[1] not in self.shared:
                common = self.generator(f"index {index[1]}")
                self.shared[index[1]] = (common.getrandbits(same), common.getrandbits(noisy))
            exact, rough = self.shared[index[1]]
            noise = draw.getrandbits(noisy)
            for _ in range(4):
                noise &= draw.getrandbits(noisy)
            value |= (exact << own) | ((rough ^ noise) << (own + same))
        self.cache[key] = value
        return value


    def value_or_fail(self, key):
        if key not in self.cache:
            raise CheckError(f"no guided value for {key}")
        return self.cache[key]

    def guided(self, targeted, everything, vectors, seed):
        """Children of differing vectors, each boundary bit flipped with probability 1/4, 1/16 or 1/64.

        Half the children come from the words that still have unsettled bits, shared evenly, and half from
        every differing vector.
        """
        import numpy
        child = Stimulus.__new__(Stimulus)
        child.vectors = vectors
        child.mask = (1 << vectors) - 1
        child.seed = seed
        child.cache = {}
        child.shared = {}
        child.value = child.value_or_fail
        generator = numpy.random.default_rng(seed)
        share = vectors // 2 if targeted else 0
        parents = [generator.choice(numpy.array(everything), size=vectors - share)]
        for rank, pool in enumerate(targeted):
            count = share // len(targeted) + (1 if rank < share % len(targeted) else 0)
            if count:
                parents.append(generator.choice(numpy.array(pool), size=count))
        parents = numpy.concatenate(parents)
        generator.shuffle(parents)
        flips = numpy.array([2, 4, 6])[numpy.arange(vectors) % 3]
        size = (self.vectors + 7) // 8
        keys = sorted(self.cache)
        for start in range(0, len(keys), 2048):
            chunk = keys[start:start + 2048]
            rows = numpy.frombuffer(b"".join(self.cache[key].to_bytes(size, "little") for key in chunk),
                                    dtype=numpy.uint8).reshape(len(chunk), size)
            bits = numpy.unpackbits(rows, axis=1, bitorder="little")[:, parents].astype(bool)
            noise = numpy.ones(bits.shape, dtype=bool)
            for step in range(6):
                noise &= generator.integers(0, 2, size=bits.shape, dtype=numpy.uint8).astype(bool) | (step >= flips)
            packed = numpy.packbits(bits ^ noise, axis=1, bitorder="little")
            for key, row in zip(chunk, packed):
                child.cache[key] = int.from_bytes(row.tobytes(), "little") & child.mask
        return child


# Comparison

def truth_pattern(variable, count):
    width = 1 << count
    block = 1 << variable
    pattern = ((1 << block) - 1) << block
    span = block * 2
    while span < width:
        pattern |= pattern << span
        span *= 2
    return pattern


class Comparer:
    def __init__(self, base, patched, key_names, exhaustive, held):
        self.base = base
        self.patched = patched
        self.key_names = key_names
        self.exhaustive = exhaustive
        self.held = held
        self.methods = Counter()
        self.unsettled = []
        self.differing = []
        self.last = None

    def compare(self, base_net, patched_net, name):
        verdict = self.judge(base_net, patched_net)
        if verdict is None and self.last == "same in simulation only":
            self.unsettled.append((base_net, patched_net, name))
        if verdict and verdict["method"] == "simulation":
            self.differing.append((base_net, patched_net, name))
        self.methods[self.last] += 1
        return verdict

    def refine(self, round_number, verdicts):
        """Recheck the pairs that only simulation found equal, on new vectors."""
        found = 0
        still = []
        for base_net, patched_net, name in self.unsettled:
            difference = self.base.values[base_net] ^ self.patched.values[patched_net]
            if difference:
                verdicts[(base_net, patched_net)] = {"method": "guided simulation",
                                                     "detail": f"differs in {bin(difference).count('1')} vectors "
                                                               f"of round {round_number}"}
                self.methods["same in simulation only"] -= 1
                self.methods["differs in guided simulation"] += 1
                self.differing.append((base_net, patched_net, name))
                found += 1
            else:
                still.append((base_net, patched_net, name))
        self.unsettled = still
        return found

    def pools(self, limit):
        """Vector positions where some pair differs: per word that still has unsettled bits, and over all."""
        by_word = defaultdict(set)
        for base_net, patched_net, name in self.differing:
            pattern = self.base.values[base_net] ^ self.patched.values[patched_net]
            found = by_word[word_of(name)]
            taken = 0
            while pattern and taken < limit:
                low = pattern & -pattern
                found.add(low.bit_length() - 1)
                pattern ^= low
                taken += 1
        waiting = {word_of(name) for _, _, name in self.unsettled}
        targeted = [sorted(by_word[word]) for word in sorted(waiting) if by_word.get(word)]
        everything = sorted(set().union(*by_word.values())) if by_word else []
        return targeted, everything

    def judge(self, base_net, patched_net):
        base, patched = self.base, self.patched
        if base.shape[base_net] == patched.shape[patched_net]:
            self.last = "same structure"
            return None
        reads = base.sided[base_net] | patched.sided[patched_net]
        if reads:
            self.last = "reads a one-sided signal"
            names = sorted(reads)
            more = f" and {len(names) - 3} more" if len(names) > 3 else ""
            return {"method": "one-sided signal", "detail": f"reads {', '.join(names[:3])}{more}"}
        difference = base.values[base_net] ^ patched.values[patched_net]
        if difference:
            self.last = "differs in simulation"
            return {"method": "simulation", "detail": f"differs in {bin(difference).count('1')} vectors"}
        left, right = base.support[base_net], patched.support[patched_net]
        if left is not None and right is not None and len(left | right) <= self.exhaustive:
            variables = sorted(left | right)
            width = 1 << len(variables)
            mask = (1 << width) - 1
            assignment = {self.key_names[key]: truth_pattern(rank, len(variables))
                          for rank, key in enumerate(variables)}
            if base.cone_value(base_net, assignment, mask, self.held) != \
                    patched.cone_value(patched_net, assignment, mask, self.held):
                self.last = "differs exhaustively"
                return {"method": "exhaustive", "detail": f"differs over {len(variables)} inputs"}
            self.last = "same exhaustively"
            return None
        self.last = "same in simulation only"
        return None


def word_of(name):
    return re.sub(r"\[\d+\]", "[]", name)


def gate_key(design, gate, common):
    if gate is None:
        return None
    if design.stable_gate(gate):
        return ("named", design.cell_names[gate])
    return ("synthesized", frozenset(member for member in design.gate_members[gate] if member in common))


def compare_designs(base, patched, comparer, refine):
    common = set(base.registers) & set(patched.registers)
    verdicts = {}
    for register in sorted(common):
        pair = (base.data_net(register), patched.data_net(register))
        verdicts[pair] = comparer.compare(*pair, register)
    for gate_pair in {(base.register_gate[register][0], patched.register_gate[register][0]) for register in common}:
        if None not in gate_pair:
            pair = (base.signal(base.enable_net[gate_pair[0]], f"gate {base.cell_names[gate_pair[0]]}"),
                    patched.signal(patched.enable_net[gate_pair[1]], f"gate {patched.cell_names[gate_pair[1]]}"))
            verdicts[pair] = comparer.compare(*pair, f"gate {patched.cell_names[gate_pair[1]]}")
    refine(verdicts)

    changed_data = {}
    changed_enable = {}
    for register in sorted(common):
        verdict = verdicts[(base.data_net(register), patched.data_net(register))]
        if verdict:
            gate = patched.register_gate[register][0]
            changed_data[register] = dict(verdict, gate=patched.cell_names[gate] if gate is not None else None)

        # Clock gate, its group, its source and its enable
        base_gate, base_source, base_parity = base.register_gate[register]
        patched_gate, patched_source, patched_parity = patched.register_gate[register]
        reasons = []
        if (base_gate is None) != (patched_gate is None):
            reasons.append("gained a clock gate" if base_gate is None else "lost its clock gate")
        elif base_gate is None:
            if base_source != patched_source:
                reasons.append("clock source changed")
        else:
            if gate_key(base, base_gate, common) != gate_key(patched, patched_gate, common):
                reasons.append("moved to another gate group")
            if base.upstream(base_gate) != patched.upstream(patched_gate):
                reasons.append("clock source changed")
            verdict = verdicts[(base.enable_net[base_gate], patched.enable_net[patched_gate])]
            if verdict:
                reasons.append(f"enable changed ({verdict['method']}: {verdict['detail']})")
        if base_parity != patched_parity:
            reasons.append("clock polarity changed")
        if reasons:
            changed_enable[register] = {
                "reasons": reasons,
                "base_gate": base.cell_names[base_gate] if base_gate is not None else None,
                "patched_gate": patched.cell_names[patched_gate] if patched_gate is not None else None,
            }
    return common, changed_data, changed_enable


# Patch in the patched netlist

def collect_patch(final, patched, new, changed_data, changed_enable, library):
    roots = [patched.data_net(register) for register in sorted(set(changed_data) | new)]

    # Gates: new cells where a group is new or moved, and enable logic alone where the group stays
    needed_gates = set()
    enable_only = set()
    for register in new:
        gate = patched.register_gate[register][0]
        if gate is not None and not patched.stable_gate(gate):
            needed_gates.add(gate)
    for register, change in changed_enable.items():
        gate = patched.register_gate[register][0]
        if gate is None:
            continue
        structural = [reason for reason in change["reasons"] if not reason.startswith("enable changed")]
        if structural and not patched.stable_gate(gate):
            needed_gates.add(gate)
        else:
            enable_only.add(gate)
    enable_only -= needed_gates
    for gate in needed_gates | enable_only:
        roots.append(patched.signal(patched.enable_net[gate], f"gate {patched.cell_names[gate]}"))
    cells, ties, boundary = patched.cone(roots)

    # Trim to cells whose function no net of the final netlist has, by the first and last simulation rounds
    known = {}
    for index, value in enumerate(final.values):
        if value is not None and final.status[index] == 0:
            known.setdefault((final.first_values[index], value), index)
    trimmed = set()
    reused = set()
    trimmed_boundary = set()
    stack = list(roots)
    seen = set()
    while stack:
        index = stack.pop()
        if index in seen or index in (0, 1):
            continue
        seen.add(index)
        if index in patched.boundary:
            trimmed_boundary.add(index)
            continue
        match = known.get((patched.first_values[index], patched.values[index]))
        if match is not None:
            reused.add(match)
            continue
        cell, pin = patched.driver[index]
        if pin == "#enable":
            gate = patched.masters[cell].gate
            stack.extend(patched.pins_in[cell][gate[role]] for role in ("enable", "test") if gate[role])
            continue
        if patched.kinds[cell] == "logic":
            trimmed.add(cell)
            stack.extend(patched.cell_inputs(cell))

    def table(members):
        counts = Counter(patched.masters[cell].name for cell in members)
        rows = [{"cell": name, "count": count, "area": round(count * library[name].area, 5)}
                for name, count in sorted(counts.items())]
        return rows, sum(row["count"] for row in rows), round(sum(row["area"] for row in rows), 5)

    registers = {patched.registers[register] for register in new}
    logic_rows, logic_count, logic_area = table(cells)
    gate_rows, gate_count, gate_area = table(needed_gates)
    register_rows, register_count, register_area = table(registers)
    _, trimmed_count, trimmed_area = table(trimmed)
    reads = sorted(set(patched.boundary[index][0] + ("" if not patched.boundary[index][1] else " (inverted)")
                       for index in boundary))
    return {
        "logic": logic_rows, "logic_cells": logic_count, "logic_area": logic_area,
        "gates": gate_rows, "gate_cells": gate_count, "gate_area": gate_area,
        "gate_names": sorted(patched.cell_names[gate] for gate in needed_gates),
        "enable_only_gates": sorted(patched.cell_names[gate] for gate in enable_only),
        "registers": register_rows, "register_cells": register_count, "register_area": register_area,
        "cells": logic_count + gate_count + register_count,
        "area": round(logic_area + gate_area + register_area, 5),
        "tie_cells_read": len(ties),
        "reuse_cells": trimmed_count + gate_count + register_count,
        "reuse_area": round(trimmed_area + gate_area + register_area, 5),
        "reuse_logic_cells": trimmed_count, "reuse_logic_area": trimmed_area,
        "reused_final_nets": len(reused),
        "boundary": reads,
        "boundary_nets": len(boundary),
        "cell_set": cells | needed_gates | registers,
        "needed_gates": needed_gates,
        "enable_only": enable_only,
        "boundary_set": boundary,
        "reuse_set": trimmed | needed_gates | registers,
        "reuse_boundary_set": trimmed_boundary,
        "reused_nets_set": reused,
    }


# Scan chains of the final netlist

def trace_back(design, index):
    """Source of a net through buffers and inverters: a flop, a port or another cell."""
    cells = []
    for _ in range(10000):
        if index in design.inputs:
            return ("port", design.net_names[index]), cells
        source = design.driver[index]
        if source is None:
            return ("undriven", design.net_names[index]), cells
        cell = source[0]
        master = design.masters[cell]
        if design.kinds[cell] == "flop":
            return ("flop", cell), cells
        if design.kinds[cell] == "logic" and master.single:
            cells.append(cell)
            index = design.pins_in[cell].get(master.inputs[0])
            if index is None:
                return ("unconnected", design.cell_names[cell]), cells
            continue
        return ("cell", design.cell_names[cell]), cells
    raise CheckError(f"{design.path}: scan trace does not end")


def scan_chains(design):
    previous = {}
    following = defaultdict(list)
    starts = {}
    problems = []
    for register, cell in design.registers.items():
        flop = design.masters[cell].flop
        if "SI" not in flop["scan"]:
            problems.append(f"{register} is not a scan flop")
            continue
        index = design.pins_in[cell].get("SI")
        if index is None:
            problems.append(f"{register}/SI is not connected")
            continue
        (kind, source), _ = trace_back(design, index)
        if kind == "flop":
            previous[cell] = source
            following[source].append(cell)
        elif kind == "port" and source.startswith("scan_in"):
            starts[source] = cell
        else:
            problems.append(f"{register}/SI comes from {kind} {source}")
    ends = {}
    for index in design.outputs:
        name = design.net_names[index]
        if name.startswith("scan_out"):
            (kind, source), _ = trace_back(design, index)
            if kind == "flop":
                ends[source] = name
            else:
                problems.append(f"{name} comes from {kind} {source}")
    chains = {}
    place = {}
    for port in sorted(starts, key=lambda name: int(BIT_INDEX.search(name)[1]) if BIT_INDEX.search(name) else 0):
        chain = [starts[port]]
        while True:
            after = following.get(chain[-1], [])
            if len(after) > 1:
                problems.append(f"{design.cell_names[chain[-1]]} feeds {len(after)} SI pins")
            if not after or len(chain) > len(design.registers):
                break
            chain.append(after[0])
        end = ends.get(chain[-1])
        if end is None:
            problems.append(f"chain from {port} ends at {design.cell_names[chain[-1]]}, not at a scan_out port")
        chains[port] = {"start": port, "end": end, "flops": chain}
        for rank, cell in enumerate(chain):
            place[cell] = (port, rank)
    unplaced = [cell for cell in design.registers.values() if cell not in place]
    if unplaced:
        problems.append(f"{len(unplaced)} flops are on no chain from a scan_in port")
    return chains, place, problems


# Removal in the final netlist

def estimate_removal(final, library, removed, changed_data, changed_enable, patch, patched, kept_nets):
    missing = sorted(register for register in set(removed) | set(changed_data) | set(changed_enable)
                     if register not in final.registers)
    if missing:
        raise CheckError(f"{len(missing)} registers are not in the final netlist, such as {missing[0]}")
    final.clocking()
    chains, place, chain_problems = scan_chains(final)

    loads = [len(items) for items in final.loads]
    for index in final.outputs:
        loads[index] += 1
    for index in kept_nets:
        loads[index] += 1
    gone = set()
    touched = set()
    pending = []
    reconnected = Counter()
    dropped = set()

    def drop(cell, pin):
        index = final.pins_in[cell].get(pin)
        if index is None or (cell, pin) in dropped:
            return
        dropped.add((cell, pin))
        touched.add(index)
        loads[index] -= 1
        if loads[index] == 0:
            pending.append(index)

    # Cut the old data cones and enables
    for register in changed_data:
        cell = final.registers[register]
        drop(cell, final.masters[cell].flop["data"])
        reconnected["register D"] += 1
    reused = set()
    moved = []
    for register, change in changed_enable.items():
        gate = patched.register_gate[register][0]
        structural = any(not reason.startswith("enable changed") for reason in change["reasons"])
        if gate is None or gate in patch["needed_gates"] or structural:
            moved.append(register)
        else:
            final_gate = final.register_gate[register][0]
            if final_gate is not None:
                reused.add(final_gate)
    for register in moved:
        cell = final.registers[register]
        drop(cell, final.masters[cell].flop["clock"])
        reconnected["register CLK"] += 1
    for gate in reused:
        drop(gate, final.masters[gate].gate["enable"])
        reconnected["gate ENA"] += 1

    # Delete removed registers and close their scan chain gaps
    removed_cells = {final.registers[register] for register in removed}
    chain_report = defaultdict(list)
    for register in sorted(removed):
        cell = final.registers[register]
        gone.add(cell)
        for pin in list(final.pins_in[cell]):
            drop(cell, pin)
        for index in final.pins_out[cell].values():
            touched.add(index)
        if cell in place:
            port, rank = place[cell]
            chain_report[port].append((rank, register))
    for port, chain in chains.items():
        flops = chain["flops"]
        for rank, cell in enumerate(flops):
            if cell in removed_cells or rank == 0 or flops[rank - 1] not in removed_cells:
                continue
            first = rank - 1
            while first > 0 and flops[first - 1] in removed_cells:
                first -= 1
            source = final.pins_in[flops[first]]["SI"]
            drop(cell, "SI")
            touched.add(source)
            loads[source] += 1
            reconnected["scan SI"] += 1

        # Move the scan_out path of a chain whose last flops go
        if flops and flops[-1] in removed_cells and chain["end"] is not None:
            first = len(flops) - 1
            while first > 0 and flops[first - 1] in removed_cells:
                first -= 1
            _, path = trace_back(final, final.net_index[chain["end"]])
            source = final.pins_in[flops[first]]["SI"]
            touched.add(final.net_index[chain["end"]])
            if path:
                last = path[-1]
                drop(last, final.masters[last].inputs[0])
                loads[source] += 1
            touched.add(source)
            reconnected["scan_out path"] += 1

    # Sweep cells left without a load
    removable = ("logic", "tie", "gate")
    while pending:
        index = pending.pop()
        if loads[index] > 0 or index in final.outputs:
            continue
        source = final.driver[index]
        if source is None:
            continue
        cell = source[0]
        if cell in gone or final.kinds[cell] not in removable:
            continue
        if any(loads[out] > 0 for out in final.pins_out[cell].values()):
            continue
        gone.add(cell)
        for out in final.pins_out[cell].values():
            touched.add(out)
        for pin in list(final.pins_in[cell]):
            drop(cell, pin)

    # Check what still reads the removed registers
    still_read = []
    for cell in removed_cells:
        for index in final.pins_out[cell].values():
            for load, pin in final.loads[index]:
                if load not in gone and (load, pin) not in dropped:
                    still_read.append(f"{final.cell_names[load]}/{pin} reads {final.cell_names[cell]}")
    counts = Counter(final.masters[cell].name for cell in gone)
    rows = [{"cell": name, "count": count, "area": round(count * library[name].area, 5)}
            for name, count in sorted(counts.items())]
    kinds = Counter("register" if final.kinds[cell] == "flop" else
                    "clock gate" if final.kinds[cell] == "gate" else
                    "buffer or inverter" if final.masters[cell].single else
                    "tie" if final.kinds[cell] == "tie" else "logic" for cell in gone)
    chains_hit = {}
    for port, members in sorted(chain_report.items()):
        members.sort()
        chains_hit[port] = {"length": len(chains[port]["flops"]), "end": chains[port]["end"],
                            "removed": [{"position": rank, "register": register} for rank, register in members]}
    return {
        "cells": sum(counts.values()),
        "area": round(sum(row["area"] for row in rows), 5),
        "by_kind": dict(kinds),
        "table": rows,
        "registers_removed": len(removed_cells),
        "reconnected_pins": dict(reconnected),
        "reused_gates": sorted(final.cell_names[gate] for gate in reused),
        "still_read": still_read,
        "chains": chains_hit,
        "chain_count": len(chains),
        "chain_problems": chain_problems,
        "cell_names": sorted(final.cell_names[cell] for cell in gone),
        "touched": touched,
        "gone": gone,
        "moved": moved,
    }


def count_nets(final, patched, patch, cells, boundary, reused, removal):
    """New nets of the patch, and the final netlist's nets that the change rewires or deletes."""
    new = set()
    final_nets = set(removal["touched"]) | set(reused)
    unmapped = []
    for cell in cells:
        new.update(patched.pins_out[cell].values())

    # Map the boundary nets the patch reads onto the final netlist
    for index in boundary:
        key, _ = patched.boundary[index]
        kind, name = key.split(":", 1)
        if kind == "port":
            found = final.net_index.get(name)
        elif kind == "reg":
            cell = final.registers.get(name)
            found = None
            if cell is not None:
                driver = patched.driver[index]
                pin = driver[1] if driver else None
                outputs = final.pins_out[cell]
                found = outputs.get(pin, next(iter(outputs.values()), None))
        else:
            instance, pin = name.rsplit("/", 1)
            found = None
            if instance in final.cell_names:
                found = final.pins_out[final.cell_names.index(instance)].get(pin)
        if found is None:
            if kind == "reg" and name in patched.registers and name not in final.registers:
                continue
            unmapped.append(key)
        else:
            final_nets.add(found)

    # Clock and scan enable connections of new gates
    for gate in patch["needed_gates"]:
        members = [register for register in patched.gate_members[gate] if register in final.registers]
        if members:
            final_gate = final.register_gate[members[0]][0]
            if final_gate is not None:
                for role in ("clock", "test"):
                    pin = final.masters[final_gate].gate[role]
                    if pin and pin in final.pins_in[final_gate]:
                        final_nets.add(final.pins_in[final_gate][pin])
    final_nets.discard(0)
    final_nets.discard(1)
    return {"new": len(new), "final": len(final_nets), "total": len(new) + len(final_nets), "unmapped": unmapped}


# Edits of the final netlist

class Joined:
    """Every round's vectors side by side, so that one simulation covers them all."""

    def __init__(self, stimuli):
        self.stimuli = stimuli
        self.vectors = sum(stimulus.vectors for stimulus in stimuli)
        self.mask = (1 << self.vectors) - 1
        self.cache = {}

    def value(self, key):
        value = self.cache.get(key)
        if value is None:
            value = 0
            shift = 0
            for stimulus in self.stimuli:
                value |= stimulus.value(key) << shift
                shift += stimulus.vectors
            self.cache[key] = value
        return value


class Edits:
    def __init__(self):
        self.nets = []
        self.cells = []
        self.pins = []
        self.moves = []
        self.removed = []
        self.registers_removed = []


def scan_links(final, removed_cells, chains):
    """SI pins and scan_out paths to move so that every chain skips its removed flops."""
    moves = []
    port_drives = []
    for port, chain in chains.items():
        flops = chain["flops"]
        if all(cell in removed_cells for cell in flops):
            raise CheckError(f"every flop of the chain from {port} is removed")

        # Link each kept flop to the SI net of the first removed flop before it
        for rank, cell in enumerate(flops):
            if cell in removed_cells or rank == 0 or flops[rank - 1] not in removed_cells:
                continue
            first = rank - 1
            while first > 0 and flops[first - 1] in removed_cells:
                first -= 1
            moves.append((cell, "SI", final.pins_in[flops[first]]["SI"], "scan SI"))

        # Feed scan_out from the last kept flop where the chain's tail goes
        if flops[-1] in removed_cells and chain["end"] is not None:
            first = len(flops) - 1
            while first > 0 and flops[first - 1] in removed_cells:
                first -= 1
            source = final.pins_in[flops[first]]["SI"]
            end = final.net_index[chain["end"]]
            _, path = trace_back(final, end)
            if path:
                last = path[-1]
                moves.append((last, final.masters[last].inputs[0], source, "scan_out path"))
            else:
                port_drives.append((end, source))
    return moves, port_drives


class Planner:
    """Edits that give every kept register of the final netlist the patched next-state function.

    Demands run backward from the register D pins, macro inputs and outputs. A net keeps its function where
    some load still wants the old one, and loads that want another function move to a net that computes it.
    In a cone copy that is all. In rectification a net that must change keeps its driver when the driver
    matches the patched cell, or computes the demand with one input changed; otherwise the net is re-driven
    with copied logic. Cuts found by simulation are re-driven first.
    """

    def __init__(self, final, patched, removed, library, rectify, prefix, mask, chains, first_vectors,
                 minimum_reach):
        self.final = final
        self.patched = patched
        self.library = library
        self.rectify = rectify
        self.first_vectors = first_vectors
        self.minimum_reach = minimum_reach
        self.prefix = prefix
        self.mask = mask
        self.removed = sorted(removed)
        self.removed_cells = {final.registers[register] for register in removed}
        self.patched_cells = {name: cell for cell, name in enumerate(patched.cell_names)}
        self.values = list(final.values)
        self.items = defaultdict(list)
        self.target = {}
        self.corr = {}
        self.cuts = []
        self.found_cuts = {}
        self.lookup = None
        self.nearby = {}
        self.rewired = 0
        self.moved = []
        self.matched = set()
        self.problems = []
        self.permutations = {}
        self.claims = []
        self.tainted = self.find_tainted()
        self.unloaded = {cell for cell, kind in enumerate(final.kinds) if kind in ("logic", "tie")
                         and not any(final.loads[index] or index in final.outputs
                                     for index in final.pins_out[cell].values())}
        self.links, self.port_drives = scan_links(final, self.removed_cells, chains)
        self.scan_ends = {chain["end"] for chain in chains.values() if chain["end"]}
        self.redirect = {(cell, pin): source for cell, pin, source, _ in self.links}

    def problem(self, text):
        self.problems.append(text)

    def where(self, cell, pin):
        return f"{self.final.cell_names[cell]}/{pin}" if cell is not None else f"output {pin}"

    def find_tainted(self):
        """Nets whose function reads a removed register."""
        final = self.final
        stack = [index for cell in self.removed_cells for index in final.pins_out[cell].values()]
        tainted = set()
        while stack:
            index = stack.pop()
            if index in tainted:
                continue
            tainted.add(index)
            for cell, _ in final.loads[index]:
                if final.kinds[cell] in ("logic", "tie"):
                    stack.extend(final.pins_out[cell].values())
        return tainted

    def value(self, demand):
        net, inverted = demand
        value = self.patched.values[net]
        return value ^ self.mask if inverted else value

    def demand(self, cell, pin, demand, kind="logic"):
        index = self.final.pins_in[cell].get(pin)
        if index is None:
            if demand is not None:
                self.problem(f"{self.where(cell, pin)} is not connected but needs a function")
            return
        if demand is None and (cell, pin) in self.redirect:
            index = self.redirect[(cell, pin)]
        self.items[index].append((cell, pin, demand, kind))

    # Sinks

    def collect_sinks(self):
        final, patched = self.final, self.patched
        for register, cell in final.registers.items():
            if cell in self.removed_cells:
                continue
            if register not in patched.registers:
                self.problem(f"register {register} is in neither the patched netlist nor the removed list")
                continue
            flop = final.masters[cell].flop
            for pin in final.pins_in[cell]:
                demand = (patched.data_net(register), 0) if pin == flop["data"] else None
                self.demand(cell, pin, demand, "sink")

        for cell, kind in enumerate(final.kinds):
            if kind != "macro":
                continue
            name = final.cell_names[cell]
            other = self.patched_cells.get(name)
            if other is None or patched.kinds[other] != "macro":
                self.problem(f"macro {name} is not in the patched netlist")
                continue
            for pin, index in final.pins_in[cell].items():
                source = patched.pins_in[other].get(pin)
                if source is None:
                    self.problem(f"macro pin {name}/{pin} is not connected in the patched netlist")
                elif final.status[index] or patched.status[source]:
                    if not (final.status[index] and patched.status[source]):
                        self.problem(f"macro pin {name}/{pin} reads a clock in one netlist only")
                    self.demand(cell, pin, None, "sink")
                else:
                    self.demand(cell, pin, (source, 0), "sink")

        drives = {index for index, _ in self.port_drives}
        for bit, index in final.output_bits.items():
            if index in drives:
                continue
            if bit in self.scan_ends:
                self.items[index].append((None, bit, None, "port"))
            elif bit not in patched.output_bits:
                self.problem(f"output {bit} is not in the patched netlist")
            else:
                source = patched.output_bits[bit]
                if patched.status[source]:
                    self.problem(f"output {bit} reads a clock or an undriven net in the patched netlist")
                    continue
                self.items[index].append((None, bit, (source, 0), "port"))

    # Resolution of one net

    def resolve(self, index, changeable):
        entries = self.items.pop(index, None)
        if not entries:
            return "dead", None
        final = self.final
        if final.status[index]:
            for cell, pin, demand, _ in entries:
                if demand is not None:
                    self.problem(f"{self.where(cell, pin)} needs a new function on clock or undriven net "
                                 f"{final.net_names[index]}")
            return "keep", None
        current = None if index in self.tainted else self.values[index]
        groups = {}
        for entry in entries:
            if entry[2] is None:
                if current is None:
                    self.problem(f"{self.where(entry[0], entry[1])} keeps reading {final.net_names[index]}, "
                                 f"which reads a removed register")
                    continue
                value = current
            else:
                value = self.value(entry[2])
            groups.setdefault(value, []).append(entry)
        if not groups:
            return "dead", None

        # Choose the function: an output port's, the old one, or the most wanted
        ports = [value for value, members in groups.items() if any(entry[3] == "port" for entry in members)]
        if len(ports) > 1:
            self.problem(f"net {final.net_names[index]} drives output ports that want different functions")
        if ports:
            winner = ports[0]
        elif current is not None and current in groups:
            winner = current
        elif self.rectify and changeable:
            winner = max(groups, key=lambda value: len(groups[value]))
        else:
            winner = None
        if winner is not None and winner != current and not changeable:
            self.problem(f"output net {final.net_names[index]} needs a new function but has no logic driver")
            winner = None

        # Move the loads that want another function
        for value, members in groups.items():
            if value == winner:
                continue
            for cell, pin, demand, kind in members:
                if demand is None or kind == "port":
                    self.problem(f"{self.where(cell, pin)} wants the old function of {final.net_names[index]}, "
                                 f"which other loads need changed")
                else:
                    self.moved.append((cell, pin, demand))
        if winner is None:
            return "dead", None
        wanted = [entry[2] for entry in groups[winner] if entry[2] is not None]
        self.claims.extend((final.net_names[index], demand) for demand in set(wanted))
        if winner == current:
            for demand in wanted:
                self.corr.setdefault(demand, index)
            return "keep", None
        driver = final.driver[index]
        if driver is None or not final.masters[driver[0]].single:
            self.corr[wanted[0]] = index
        self.target[index] = (wanted[0], groups[winner])
        return "changed", wanted[0]

    # Cell matching

    def orders(self, final_master, final_pin, patched_master, patched_pin, inverted):
        """Input orders under which a final cell computes a patched cell's output, each as a patched pin per
        input, and the classes of patched inputs that can be swapped freely."""
        key = (final_master.name, final_pin, patched_master.name, patched_pin, inverted)
        if key in self.permutations:
            return self.permutations[key]
        found = []
        classes = []
        count = len(final_master.inputs)
        if count == len(patched_master.inputs):
            left = truth(final_master.functions[final_pin], count)
            right = tuple(bit ^ inverted for bit in truth(patched_master.functions[patched_pin], count))

            def permuted(order):
                table = []
                for row in range(1 << count):
                    other = 0
                    for position in range(count):
                        if (row >> (count - 1 - position)) & 1:
                            other |= 1 << (count - 1 - order[position])
                    table.append(right[other])
                return tuple(table)

            # Search every order of small cells, and only the pin order of large ones
            if count <= 5:
                found = [order for order in itertools.permutations(range(count)) if permuted(order) == left]
            elif left == right:
                found = [tuple(range(count))]
                members = list(range(count))
                while members:
                    first = members.pop(0)
                    group = [first]
                    for other in list(members):
                        order = list(range(count))
                        order[first], order[other] = other, first
                        if permuted(order) == right:
                            group.append(other)
                            members.remove(other)
                    if len(group) > 1:
                        classes.append(group)
        self.permutations[key] = (found, classes)
        return found, classes

    def match(self, cell, pin, demand):
        """Input demands under which a final cell computes the demanded function, or None."""
        final, patched = self.final, self.patched
        master = final.masters[cell]
        if master.single:
            inverted = demand[1] ^ (master.single == "inverter")
            return [(master.inputs[0], (demand[0], inverted))]
        net, inverted = demand

        # Step over buffers and inverters of the patched netlist
        while net not in patched.boundary and net not in (0, 1):
            source = patched.driver[net]
            if source is None or patched.kinds[source[0]] != "logic":
                return None
            other, other_pin = source
            other_master = patched.masters[other]
            if not other_master.single:
                break
            net = patched.pins_in[other][other_master.inputs[0]]
            inverted ^= other_master.single == "inverter"
        else:
            return None
        orders, classes = self.orders(master, pin, other_master, other_pin, inverted)
        if not orders:
            return None

        # Keep the input order that leaves most inputs on their present function
        def present(position, order):
            index = final.pins_in[cell][master.inputs[position]]
            source = patched.pins_in[other][other_master.inputs[order[position]]]
            return index not in self.tainted and final.status[index] == 0 \
                and self.values[index] == patched.values[source]

        candidates = list(orders)
        for group in classes:
            order = list(candidates[0])
            positions = [position for position in range(len(order)) if order[position] in group]
            free = list(group)
            for position in positions:
                for member in free:
                    trial = list(order)
                    trial[position] = member
                    if present(position, trial):
                        order[position] = member
                        free.remove(member)
                        break
                else:
                    order[position] = None
            for position in positions:
                if order[position] is None:
                    order[position] = free.pop(0)
            candidates[0] = tuple(order)
        best = max(candidates, key=lambda order: sum(present(position, order) for position in range(len(order))))
        return [(input_pin, (patched.pins_in[other][other_master.inputs[best[position]]], 0))
                for position, input_pin in enumerate(master.inputs)]

    def find_function(self, required, care, demand):
        """A patched net, or constant, that agrees with a required function on the vectors that care."""
        patched, mask = self.patched, self.mask
        if not required & care:
            return (0, 0)
        if required & care == care:
            return (1, 0)
        if self.lookup is None:
            self.lookup = {}
            for index, value in enumerate(patched.values):
                if value is not None and patched.status[index] == 0 and value != 0 and value != mask:
                    self.lookup.setdefault(value, index)
        if care == mask:
            if required in self.lookup:
                return (self.lookup[required], 0)
            if required ^ mask in self.lookup:
                return (self.lookup[required ^ mask], 1)
            return None
        root = demand[0]
        if root not in self.nearby:
            cells, _, boundary = patched.cone([root])
            self.nearby[root] = sorted(boundary) + sorted(index for cell in cells
                                                          for index in patched.pins_out[cell].values())
        for inverted in (0, care):
            for index in self.nearby[root]:
                value = patched.values[index]
                if value is not None and (value ^ required) & care == inverted:
                    return (index, 1 if inverted else 0)
        return None

    def rewire(self, cell, pin, demand):
        """Input demands under which a final cell computes the demanded function with one input changed."""
        final, mask = self.final, self.mask
        master = final.masters[cell]
        target = self.value(demand)
        inputs = [final.pins_in[cell][input_pin] for input_pin in master.inputs]
        values = [self.values[index] for index in inputs]
        if any(value is None for value in values) or any(final.status[index] for index in inputs):
            return None
        function = master.functions[pin]
        tainted = [index in self.tainted for index in inputs]
        if sum(tainted) > 1:
            return None

        # Try an input that reads a removed register first, since it must move anyway
        for position in sorted(range(len(inputs)), key=lambda position: not tainted[position]):
            if any(tainted[other] for other in range(len(inputs)) if other != position):
                continue
            results = []
            for forced in (0, mask):
                arguments = list(values)
                arguments[position] = forced
                results.append(~(function(mask, *arguments) ^ target) & mask)
            if results[0] | results[1] != mask:
                continue
            care = results[0] ^ results[1]
            found = self.find_function(results[1] & care, care, demand)
            if found is not None:
                return [(input_pin, found if other == position else None)
                        for other, input_pin in enumerate(master.inputs)]
        return None

    # Cuts found by simulation

    def sink_wants(self):
        """Each sink pin of the final netlist with the value that it must end up with."""
        final, patched = self.final, self.patched
        wants = []
        for register, cell in final.registers.items():
            if cell in self.removed_cells or register not in patched.registers:
                continue
            pin = final.masters[cell].flop["data"]
            wants.append((cell, pin, final.pins_in[cell][pin], patched.values[patched.data_net(register)]))
        for cell, kind in enumerate(final.kinds):
            if kind == "gate":
                for pin, index in final.pins_in[cell].items():
                    if final.status[index] == 0:
                        wants.append((cell, pin, index, final.values[index]))
            elif kind == "macro":
                other = self.patched_cells.get(final.cell_names[cell])
                for pin, index in final.pins_in[cell].items():
                    source = patched.pins_in[other].get(pin) if other is not None else None
                    if source is not None and final.status[index] == 0 and patched.status[source] == 0:
                        wants.append((cell, pin, index, patched.values[source]))
        for bit, index in final.output_bits.items():
            source = patched.output_bits.get(bit)
            if bit not in self.scan_ends and source is not None and patched.status[source] == 0 \
                    and final.status[index] == 0:
                wants.append((None, bit, index, patched.values[source]))
        return wants

    def forward(self, start, forced, values, mask):
        """Values in the forward cone of a net forced to a value, and the sink pins that the cone reaches."""
        final = self.final
        cells = set()
        stack = [start]
        seen = set()
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            for cell, _ in final.loads[index]:
                if final.kinds[cell] == "logic" and cell not in cells:
                    cells.add(cell)
                    stack.extend(out for out in final.pins_out[cell].values() if out not in self.found_cuts)
        changed = {start: forced}
        for cell in sorted(cells, key=final.position.__getitem__):
            master = final.masters[cell]
            arguments = [changed.get(index, values[index]) for index in
                         (final.pins_in[cell][pin] for pin in master.inputs)]
            if None in arguments:
                continue
            for pin, index in final.pins_out[cell].items():
                if index not in self.found_cuts:
                    changed[index] = master.functions[pin](mask, *arguments)
        return changed, seen

    def masked_lookup(self, reached, numbers, wants, required, care, small, cones):
        """A patched net that agrees with a required function where it matters, from the fan-in of the first
        few patched registers that the cut reaches."""
        patched = self.patched
        found = []
        while reached and len(found) < 3:
            low = reached & -reached
            reached ^= low
            cell = wants[numbers[low.bit_length() - 1]][0]
            if cell is not None and self.final.kinds[cell] == "flop":
                found.append(self.final.cell_names[cell].split("$", 1)[0])
        for register in found:
            if register not in cones:
                root = patched.data_net(register)
                cells, _, boundary = patched.cone([root])
                cones[register] = [root] + sorted(boundary) + sorted(
                    index for cell in cells for index in patched.pins_out[cell].values())
            for inverted in (0, care):
                for index in cones[register]:
                    value = patched.values[index]
                    if value is not None and (value ^ required) & care == inverted:
                        return index, 1 if inverted else 0
        return None, 0

    def find_cuts(self, minimum):
        """Re-drive single final nets that many changed sinks read, where one patched net makes them all right.

        Every candidate is tried on the first round's vectors, each at 0 and at 1: a vector where one value
        makes every sink in its cone right and the other does not fixes the function there. A patched net that
        agrees on those vectors is then checked on every vector, and the cut is kept only if every sink of its
        cone is then right. Sinks that need more than one change are left to the structural match.
        """
        final, patched = self.final, self.patched
        started = time.time()
        small = (1 << min(self.first_vectors, self.mask.bit_length())) - 1
        wants = self.sink_wants()
        by_net = defaultdict(list)
        for number, (cell, pin, index, want) in enumerate(wants):
            by_net[index].append(number)
        # Count only sinks whose function is wrong; one that reads a removed register needs a structural change
        bits = {}
        for number, (cell, pin, index, want) in enumerate(wants):
            if index not in self.tainted and self.values[index] != want:
                bits[number] = len(bits)
        unsettled = (1 << len(bits)) - 1

        # Changed sinks that each net reaches
        reach = [0] * len(final.net_names)
        for number, bit in bits.items():
            reach[wants[number][2]] |= 1 << bit
        for cell in reversed(final.order):
            if final.kinds[cell] != "logic":
                continue
            total = 0
            for index in final.pins_out[cell].values():
                total |= reach[index]
            if total:
                for index in final.pins_in[cell].values():
                    reach[index] |= total
        candidates = [index for cell in final.order if final.kinds[cell] == "logic"
                      for index in final.pins_out[cell].values()
                      if bin(reach[index]).count("1") >= minimum and final.status[index] == 0
                      and index not in self.tainted]
        candidates.sort(key=lambda index: (-bin(reach[index]).count("1"), final.position[final.driver[index][0]]))
        lookup = {}
        for index, value in enumerate(patched.values):
            if value is not None and patched.status[index] == 0:
                part = value & small
                if part and part != small:
                    lookup.setdefault(part, index)
        small_values = [value & small if value is not None else None for value in self.values]
        log(f"cut search: {len(candidates)} nets reach at least {minimum} of "
            f"{bin(unsettled).count('1')} changed sinks")

        numbers = {bit: number for number, bit in bits.items()}
        cones = {}
        tried = 0
        for index in candidates:
            if bin(reach[index] & unsettled).count("1") < minimum:
                continue
            tried += 1

            # Find the function that every sink in the cone accepts
            good = []
            for forced in (0, small):
                changed, _ = self.forward(index, forced, small_values, small)
                agree = small
                for net in changed:
                    for number in by_net.get(net, ()):
                        agree &= ~(changed[net] ^ (wants[number][3] & small))
                good.append(agree)
            if (good[0] | good[1]) != small:
                continue
            care = good[0] ^ good[1]
            required = good[1] & care
            if not care:
                continue
            found, inverted = lookup.get(required), 0
            if found is None:
                found, inverted = lookup.get(required ^ small), 1
            if found is None and care != small:
                found, inverted = self.masked_lookup(reach[index] & unsettled, numbers, wants, required, care,
                                                     small, cones)
            if found is None:
                continue

            # Check on every vector
            value = patched.values[found] ^ (self.mask if inverted else 0)
            changed, _ = self.forward(index, value, self.values, self.mask)
            mended = [number for net in changed for number in by_net.get(net, ()) if number in bits
                      and self.values[net] != wants[number][3]]
            wrong = any(changed[net] != wants[number][3] for net in changed for number in by_net.get(net, ()))
            if wrong or not mended:
                continue
            self.found_cuts[index] = (found, inverted)
            for net, value in changed.items():
                self.values[net] = value
                small_values[net] = value & small
            for number in mended:
                if number in bits:
                    unsettled &= ~(1 << bits[number])
        log(f"cut search: tried {tried}, kept {len(self.found_cuts)} cuts, {bin(unsettled).count('1')} changed "
            f"sinks left ({time.time() - started:.1f} s)")

    # Plan

    def plan(self):
        final = self.final
        if self.rectify:
            self.find_cuts(self.minimum_reach)
        self.collect_sinks()
        for cell in reversed(final.order):
            kind = final.kinds[cell]
            if kind == "gate":
                for pin in final.pins_in[cell]:
                    self.demand(cell, pin, None)
                continue
            outputs = final.pins_out[cell]
            states = {pin: self.resolve(index, kind == "logic" and index not in self.found_cuts)
                      for pin, index in outputs.items()}
            for pin, index in outputs.items():
                if index in self.found_cuts and states[pin][0] == "dead":
                    del self.found_cuts[index]
                elif index in self.found_cuts:
                    self.claims.append((final.net_names[index], self.found_cuts[index]))
                    self.target[index] = (self.found_cuts[index], [])
                    self.corr[self.found_cuts[index]] = index
                    self.cuts.append((index, cell, pin))
                    states[pin] = ("cut", None)
            changed = {pin: demand for pin, (state, demand) in states.items() if state == "changed"}
            demands = None
            if changed and self.rectify and len(outputs) == 1:
                pin, demand = next(iter(changed.items()))
                demands = self.match(cell, pin, demand)
                if demands is None and kind == "logic":
                    demands = self.rewire(cell, pin, demand)
                    if demands is not None:
                        self.rewired += 1
            if demands is not None:
                self.matched.add(cell)
                for pin, demand in demands:
                    self.demand(cell, pin, demand)
                continue
            for pin, demand in changed.items():
                self.cuts.append((outputs[pin], cell, pin))
            if any(state == "keep" for state, _ in states.values()) or cell in self.unloaded:
                for pin in final.pins_in[cell]:
                    self.demand(cell, pin, None)

        # Nets from ports, registers, macros and constants cannot change
        for index in sorted(self.items):
            self.resolve(index, False)
        for cell in self.removed_cells:
            for index in final.pins_out[cell].values():
                for load, pin in final.loads[index]:
                    if load in self.unloaded:
                        self.problem(f"{self.where(load, pin)} has no load but reads removed register "
                                     f"{final.cell_names[cell]}")
        if self.problems:
            more = f" and {len(self.problems) - 5} more" if len(self.problems) > 5 else ""
            raise CheckError("no edit found: " + "; ".join(self.problems[:5]) + more)


class Builder:
    """New cells and nets copied from the patched netlist, reusing final nets of the same function."""

    def __init__(self, planner):
        self.planner = planner
        self.final = planner.final
        self.patched = planner.patched
        self.mask = planner.mask
        self.prefix = planner.prefix
        self.memo = {}
        self.copies = {}
        self.copy_outputs = {}
        self.nets = []
        self.cells = []
        self.pins = []
        self.ties = {}
        self.index = self.reuse_index()
        self.added = defaultdict(int)
        for cell, kind in enumerate(self.final.kinds):
            if kind == "tie":
                for pin, index in self.final.pins_out[cell].items():
                    if index not in planner.tainted:
                        value = self.final.masters[cell].functions[pin](1) & 1
                        self.ties.setdefault(value, self.final.net_names[index])
        self.boundary = defaultdict(list)
        for index, (key, inverted) in self.final.boundary.items():
            if index not in planner.tainted:
                self.boundary[key].append((index, inverted))

        # Read an input port behind its buffer or hold buffer, since the layout keeps logic off the port's own net
        final = self.final
        for index in final.inputs:
            key = f"port:{final.net_names[index]}"
            for cell, _ in final.loads[index]:
                master = final.masters[cell]
                if master.single == "buffer":
                    output = next(iter(final.pins_out[cell].values()), None)
                    if output is not None and output not in self.affected and final.status[output] == 0:
                        self.boundary[key].insert(0, (output, 0))
                        break

    def reuse_index(self):
        """Final nets whose function the edits leave alone, by value, nearest the source first."""
        final, planner = self.final, self.planner
        changed = set(planner.target) | planner.tainted
        affected = set()
        stack = list(changed)
        while stack:
            index = stack.pop()
            if index in affected:
                continue
            affected.add(index)
            for cell, _ in final.loads[index]:
                if final.kinds[cell] in ("logic", "tie"):
                    stack.extend(final.pins_out[cell].values())
        self.affected = affected
        index = {}
        candidates = list(final.boundary) + [net for cell in final.order if final.kinds[cell] == "logic"
                                             for net in final.pins_out[cell].values()]
        for net in candidates:
            if net in affected or final.status[net]:
                continue
            value = final.values[net]
            if value is None or value == 0 or value == self.mask:
                continue
            index.setdefault(value, []).append(net)
        return index

    def strength(self, index):
        """Drive of a final net's driver by its master's size: an input port's own net is never read (the layout
        keeps logic behind the port's buffer), and hold buffers and register outputs count as weak."""
        final = self.final
        source = final.driver[index]
        if source is None:
            return 0.0
        name = final.masters[source[0]].name
        if name.startswith("HB"):
            return 0.25
        match = re.search(r"x(\d*)(?:p(\d+))?f?_", name)
        size = float(f"{match.group(1) or 0}.{match.group(2) or 0}") if match else 1.0
        if final.masters[source[0]].flop:
            size *= 0.5
        return size

    def depth(self, index):
        """Buffers and inverters between a final net and the nearest cell that is neither. Hold buffers count for
        none, so that the port buffer behind a port's hold buffer stays a choice."""
        final = self.final
        count = 0
        steps = 0
        source = final.driver[index]
        while source is not None and final.masters[source[0]].single and steps < 64:
            inputs = list(final.pins_in[source[0]].values())
            if len(inputs) != 1:
                break
            steps += 1
            if not final.masters[source[0]].name.startswith("HB"):
                count += 1
            source = final.driver[inputs[0]]
        return count

    def choose(self, nets, net):
        """Of final nets with the same function and at most one buffer or inverter further from the source than
        the nearest of them, the one whose driver has the most drive for its loads, counting the loads that earlier
        choices gave it; the nearest the source wins a tie. A net deep in a chain of E1's buffers would put the
        whole chain on the new paths."""
        final = self.final
        depths = {index: self.depth(index) for index in nets}
        least = min(depths.values())
        near = [index for index in nets if depths[index] <= least + 1]
        best = max(near, key=lambda index: (self.strength(index) / (len(final.loads[index]) + self.added[index] + 1),
                                            -nets.index(index)))
        self.added[best] += len(self.patched.loads[net])
        return best

    def new_net(self):
        name = f"{self.prefix}net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def new_cell(self, master):
        name = f"{self.prefix}cell_{len(self.cells) + 1}"
        self.cells.append((name, master))
        return name

    def gate(self, master, source, target=None):
        cell = self.new_cell(master)
        self.pins.append((cell, "A", source))
        output = target or self.new_net()
        self.pins.append((cell, "Y", output))
        return output

    def tie(self, value):
        if value not in self.ties:
            cell = self.new_cell(TIE_CELLS[value][0])
            self.ties[value] = self.new_net()
            self.pins.append((cell, TIE_CELLS[value][1], self.ties[value]))
        return self.ties[value]

    def rank(self, index):
        driver = self.final.driver[index]
        if driver is None or self.final.kinds[driver[0]] not in ("logic", "tie"):
            return -1
        return self.final.position[driver[0]]

    def limit(self, cell):
        """Highest rank of a changed final net that logic built for an input of this cell may read."""
        if self.final.kinds[cell] in ("logic", "tie"):
            return self.final.position[cell]
        return float("inf")

    def constant(self, net):
        if net in (0, 1):
            return net
        source = self.patched.driver[net]
        if source is not None and self.patched.kinds[source[0]] == "tie":
            return self.patched.masters[source[0]].functions[source[1]](1) & 1
        return None

    def through(self, net, inverted):
        """A patched net and polarity past its buffers and inverters."""
        patched = self.patched
        while net not in patched.boundary and self.constant(net) is None:
            cell, _ = patched.driver[net]
            master = patched.masters[cell]
            if not master.single:
                break
            net = patched.pins_in[cell][master.inputs[0]]
            inverted ^= master.single == "inverter"
        return net, inverted

    def reuse(self, net, inverted, limit):
        """A final net that computes the patched net, with the rank that it brings, or None.

        A net that the edits change may feed new logic only below the cell that this logic feeds, in the final
        netlist's order, so that no loop is formed. Nets that keep their function do not depend on any change.
        """
        found = self.planner.corr.get((net, inverted))
        if found is not None:
            bound = self.rank(found) if found in self.affected else -1
            if bound < limit:
                if bound < 0:
                    found = self.choose(self.index.get(self.final.values[found], []) or [found], net)
                self.planner.claims.append((self.final.net_names[found], (net, inverted)))
                return self.final.net_names[found], bound
        value = self.patched.values[net]
        if inverted:
            value ^= self.mask
        if value != 0 and value != self.mask:
            nets = self.index.get(value)
            if nets:
                name = self.final.net_names[self.choose(nets, net)]
                self.planner.claims.append((name, (net, inverted)))
                return name, -1
        return None

    def from_boundary(self, net, inverted):
        key, own = self.patched.boundary[net]
        candidates = self.boundary.get(key)
        if not candidates:
            raise CheckError(f"the final netlist has no net for {key}, which the patched logic reads")
        for index, other in candidates:
            if other == own ^ inverted:
                return self.final.net_names[index]
        return self.gate(INVERTER, self.final.net_names[candidates[0][0]])

    def build(self, net, inverted, limit):
        """Name and rank of a net that computes a patched net, or its inverse, in the edited netlist."""
        key = (net, inverted)
        for name, bound in self.memo.get(key, ()):
            if bound < limit:
                return name, bound
        patched = self.patched
        constant = self.constant(net)
        if constant is not None:
            result = (self.tie(constant ^ inverted), -1)
        else:
            result = self.reuse(net, inverted, limit)
        if result is None:
            if net in patched.boundary:
                result = (self.from_boundary(net, inverted), -1)
            else:
                cell, pin = patched.driver[net]
                master = patched.masters[cell]
                if master.single:
                    result = self.build(patched.pins_in[cell][master.inputs[0]],
                                        inverted ^ (master.single == "inverter"), limit)
                elif inverted:
                    source, bound = self.build(net, 0, limit)
                    result = (self.gate(INVERTER, source), bound)
                else:
                    result = self.copy(cell, pin, limit)
        self.memo.setdefault(key, []).append(result)
        return result

    def copy(self, cell, pin, limit, target=None):
        patched = self.patched
        master = patched.masters[cell]
        if patched.kinds[cell] != "logic":
            raise CheckError(f"patched cell {patched.cell_names[cell]} is a {patched.kinds[cell]}, not logic")
        for instance, bound, outputs in self.copies.get(cell, ()):
            if bound < limit:
                break
        else:
            sources = [(input_pin, self.build(patched.pins_in[cell][input_pin], 0, limit))
                       for input_pin in master.inputs]
            instance = self.new_cell(master.name)
            bound = max([source[1] for _, source in sources] + [-1])
            outputs = {}
            self.copies.setdefault(cell, []).append((instance, bound, outputs))
            for input_pin, (source, _) in sources:
                self.pins.append((instance, input_pin, source))
        if pin in outputs:
            if target is None:
                return outputs[pin], bound
            return self.gate(BUFFER, outputs[pin], target), bound
        outputs[pin] = target or self.new_net()
        self.pins.append((instance, pin, outputs[pin]))
        return outputs[pin], bound

    def drive(self, index, demand, limit):
        """New logic onto a final net whose old driver is disconnected."""
        patched = self.patched
        target = self.final.net_names[index]
        net, inverted = self.through(*demand)
        constant = self.constant(net)
        found = self.reuse(net, inverted, limit) if constant is None else None
        if constant is not None:
            cell = self.new_cell(TIE_CELLS[constant ^ inverted][0])
            self.pins.append((cell, TIE_CELLS[constant ^ inverted][1], target))
        elif found is not None or net in patched.boundary:
            source = found[0] if found else self.build(net, inverted, limit)[0]
            self.gate(BUFFER, source, target)
        elif inverted:
            self.gate(INVERTER, self.build(net, 0, limit)[0], target)
        else:
            cell, pin = patched.driver[net]
            self.copy(cell, pin, limit, target)
        self.memo.setdefault((net, inverted), []).append((target, limit))


def move_kind(final, cell, pin):
    if final.kinds[cell] == "flop":
        return "register D" if pin == final.masters[cell].flop["data"] else f"register {pin}"
    return f"{final.kinds[cell]} input"


def assemble(planner, builder, library, hold_buffer):
    """Edits and their figures from a plan."""
    final = planner.final
    moves = []
    redriven = []

    # Re-drive the nets whose drivers do not match, or move their loads to a tie net for a constant
    for index, cell, pin in planner.cuts:
        demand, entries = planner.target[index]
        constant = builder.constant(builder.through(*demand)[0])
        if constant is not None and all(entry[3] != "port" for entry in entries):
            value = constant ^ builder.through(*demand)[1]
            for load, load_pin, _, _ in entries:
                moves.append((load, load_pin, builder.tie(value), move_kind(final, load, load_pin)))
            continue
        builder.drive(index, demand, builder.limit(cell))
        moves.append((cell, pin, "", "driver disconnected"))
        redriven.append(index)
    for index, source in planner.port_drives:
        cell, pin = final.driver[index]
        builder.gate(BUFFER, final.net_names[source], final.net_names[index])
        moves.append((cell, pin, "", "driver disconnected"))
        redriven.append(index)

    # Move the pins that want another function, then close the scan chains
    for cell, pin, demand in planner.moved:
        name, _ = builder.build(*demand, builder.limit(cell))
        if name != final.net_names[final.pins_in[cell][pin]]:
            moves.append((cell, pin, name, move_kind(final, cell, pin)))
    for cell, pin, source, kind in planner.links:
        moves.append((cell, pin, final.net_names[source], kind))

    # Count the loads left on every final net
    loads = [len(items) for items in final.loads]
    for index in final.outputs:
        loads[index] += 1
    original = list(loads)
    disconnected = set()
    gone = set()
    worklist = []

    def drop(cell, pin):
        index = final.pins_in[cell].get(pin)
        if index is None:
            return
        loads[index] -= 1
        if loads[index] == 0 and final.driver[index] is not None:
            worklist.append(final.driver[index][0])

    def add(name):
        index = final.net_index.get(name)
        if index is not None:
            loads[index] += 1

    for cell, pin, name, kind in moves:
        if kind == "driver disconnected":
            disconnected.add((cell, pin))
            worklist.append(cell)
        else:
            drop(cell, pin)
            if name:
                add(name)
    new_masters = dict(builder.cells)
    for instance, pin, name in builder.pins:
        if library[new_masters[instance]].directions[pin] == "input":
            add(name)
    for cell in planner.removed_cells:
        gone.add(cell)
        for pin in final.pins_in[cell]:
            drop(cell, pin)

    # Sweep the cells left without a load
    while worklist:
        cell = worklist.pop()
        if cell in gone or final.kinds[cell] not in ("logic", "tie", "gate") or cell in planner.unloaded:
            continue
        if any(loads[index] > 0 and (cell, pin) not in disconnected for pin, index in final.pins_out[cell].items()):
            continue
        gone.add(cell)
        for pin in final.pins_in[cell]:
            drop(cell, pin)

    # Check that no kept cell reads a removed register after the moves
    moved_away = {(cell, pin) for cell, pin, _, kind in moves if kind != "driver disconnected"}
    still = []
    stack = [index for cell in planner.removed_cells for pin, index in final.pins_out[cell].items()]
    seen = set()
    while stack:
        index = stack.pop()
        if index in seen:
            continue
        seen.add(index)
        if index in final.outputs and index not in redriven:
            still.append(f"output {final.net_names[index]}")
        for cell, pin in final.loads[index]:
            if cell in gone or (cell, pin) in moved_away:
                continue
            if final.kinds[cell] not in ("logic", "tie"):
                still.append(f"{final.cell_names[cell]}/{pin}")
                continue
            stack.extend(net for out, net in final.pins_out[cell].items() if (cell, out) not in disconnected)
    if still:
        raise CheckError(f"{len(still)} kept pins read removed registers, such as {still[0]}")

    edits = Edits()
    edits.nets = list(builder.nets)
    edits.cells = list(builder.cells)
    edits.pins = list(builder.pins)
    edits.moves = [(final.cell_names[cell], pin, name) for cell, pin, name, _ in moves]
    edits.removed = sorted(final.cell_names[cell] for cell in gone)
    edits.registers_removed = sorted(final.cell_names[cell] for cell in planner.removed_cells)

    # Figures
    touched = set()
    for cell, pin, name, kind in moves:
        if kind == "driver disconnected":
            touched.add(final.pins_out[cell][pin])
        else:
            touched.add(final.pins_in[cell][pin])
            if name in final.net_index:
                touched.add(final.net_index[name])
    for _, _, name in builder.pins:
        if name in final.net_index:
            touched.add(final.net_index[name])
    for cell in gone:
        touched.update(final.pins_in[cell].values())
        touched.update(final.pins_out[cell].values())
    touched.discard(0)
    touched.discard(1)

    def table(masters):
        counts = Counter(masters)
        rows = [{"cell": name, "count": count, "area": round(count * library[name].area, 5)}
                for name, count in sorted(counts.items())]
        return rows, sum(counts.values()), round(sum(row["area"] for row in rows), 5)

    added_rows, added, added_area = table(master for _, master in builder.cells)
    removed_rows, removed, removed_area = table(final.masters[cell].name for cell in gone)
    figures = {
        "cells_added": added, "area_added": added_area, "added": added_rows,
        "cells_removed": removed, "area_removed": removed_area, "removed": removed_rows,
        "hold_buffers_removed": sum(1 for cell in gone if hold_buffer.search(final.masters[cell].name)),
        "registers_removed": len(planner.removed_cells),
        "pins_moved": len(moves), "moves": dict(Counter(kind for _, _, _, kind in moves)),
        "nets_redriven": len(redriven),
        "redriven": sorted(final.net_names[index] for index in redriven),
        "cells_kept_with_new_inputs": len(planner.matched),
        "cells_kept_with_one_input_changed": planner.rewired,
        "cuts_found_by_simulation": len(planner.found_cuts),
        "simulation_cuts": sorted(final.net_names[index] for index in planner.found_cuts),
        "nets_touched": len(builder.nets) + len(touched), "new_nets": len(builder.nets),
        "final_nets_changed": len(touched),
        "area_difference": round(added_area - removed_area, 5),
    }
    return edits, figures


def plan_edits(final, patched, removed, library, rectify, arguments, mask, chains):
    planner = Planner(final, patched, removed, library, rectify, arguments.eco_prefix, mask, chains,
                      arguments.vectors, arguments.cut_reach)
    planner.plan()
    builder = Builder(planner)
    edits, figures = assemble(planner, builder, library, re.compile(arguments.hold_buffer))
    figures["decisions"] = len(set(planner.claims))
    return edits, figures, sorted(set(planner.claims))


# Formal comparison

class Aig:
    """And-inverter graph with structural hashing, over named boundary inputs."""

    def __init__(self, held):
        self.held = held
        self.keys = []
        self.input_of = {}
        self.nodes = []
        self.kinds = []
        self.table = {}
        self.recipes = {}

    def input(self, key):
        if key in self.held:
            return self.held[key]
        literal = self.input_of.get(key)
        if literal is None:
            literal = 2 * (len(self.nodes) + 1)
            self.nodes.append(None)
            self.kinds.append(len(self.keys))
            self.keys.append(key)
            self.input_of[key] = literal
        return literal

    def conjoin(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        found = self.table.get((left, right))
        if found is None:
            found = 2 * (len(self.nodes) + 1)
            self.nodes.append((left, right))
            self.kinds.append(None)
            self.table[(left, right)] = found
        return found

    def choose(self, select, high, low):
        if high == low:
            return high
        return self.conjoin(self.conjoin(select, high) ^ 1, self.conjoin(select ^ 1, low) ^ 1) ^ 1

    def differ(self, left, right):
        return self.choose(left, right ^ 1, right)

    def recipe(self, column, count):
        """Steps that build a truth column from its inputs, as pairs of local literals."""
        key = (column, count)
        if key in self.recipes:
            return self.recipes[key]
        local = Aig({})
        inputs = [local.input(position) for position in range(count)]
        memo = {}

        def expand(part, position):
            if all(bit == part[0] for bit in part):
                return part[0]
            if (part, position) in memo:
                return memo[(part, position)]
            half = len(part) // 2
            low = expand(part[:half], position + 1)
            high = expand(part[half:], position + 1)
            memo[(part, position)] = local.choose(inputs[position], high, low)
            return memo[(part, position)]

        output = expand(column, 0)
        self.recipes[key] = (local.nodes, output)
        return self.recipes[key]

    def apply(self, column, arguments):
        nodes, output = self.recipe(column, len(arguments))
        mapped = [None] * (len(nodes) + 1)
        mapped[0] = 0
        input_rank = 0
        for number, node in enumerate(nodes, 1):
            if node is None:
                mapped[number] = arguments[input_rank]
                input_rank += 1
            else:
                left = mapped[node[0] >> 1] ^ (node[0] & 1)
                right = mapped[node[1] >> 1] ^ (node[1] & 1)
                mapped[number] = self.conjoin(left, right)
        if output < 2:
            return output
        return mapped[output >> 1] ^ (output & 1)

    def write(self, path, outputs):
        """Binary AIGER with the inputs first, in key order, and the given output literals."""
        numbers = [0] * (len(self.nodes) + 1)
        count = 0
        for number, kind in enumerate(self.kinds, 1):
            if kind is not None:
                count += 1
                numbers[number] = count
        inputs = count
        for number, kind in enumerate(self.kinds, 1):
            if kind is None:
                count += 1
                numbers[number] = count

        def mapped(literal):
            return 2 * numbers[literal >> 1] + (literal & 1) if literal > 1 else literal

        def encode(value):
            out = bytearray()
            while value & ~0x7f:
                out.append((value & 0x7f) | 0x80)
                value >>= 7
            out.append(value)
            return bytes(out)

        with open(path, "wb") as handle:
            handle.write(f"aig {count} {inputs} 0 {len(outputs)} {count - inputs}\n".encode())
            for literal in outputs:
                handle.write(f"{mapped(literal)}\n".encode())
            chunks = []
            for number, node in enumerate(self.nodes, 1):
                if node is None:
                    continue
                left, right = mapped(node[0]), mapped(node[1])
                if left < right:
                    left, right = right, left
                chunks.append(encode(2 * numbers[number] - left) + encode(left - right))
            handle.write(b"".join(chunks))
        return list(self.keys)


def net_literals(design, aig, held):
    """AIG literal of every net of a design that is not a clock or undriven, None where it is."""
    literals = [None] * len(design.net_names)
    literals[0] = 0
    literals[1] = 1
    for index, (key, inverted) in design.boundary.items():
        literals[index] = aig.input(key) ^ inverted
    columns = {}
    for cell in design.order:
        master = design.masters[cell]
        if design.kinds[cell] == "gate":
            gate = master.gate
            pins = [gate["enable"]] + ([gate["test"]] if gate["test"] else [])
            outputs = [("#enable", gate["function"], design.enable_net[cell])]
        else:
            pins = master.inputs
            outputs = [(pin, master.functions[pin], design.pins_out[cell][pin])
                       for pin in master.outputs if pin in design.pins_out[cell]]
        arguments = [literals[design.pins_in[cell][pin]] if pin in design.pins_in[cell] else None for pin in pins]
        if None in arguments:
            continue
        for pin, function, index in outputs:
            key = (master.name, pin)
            if key not in columns:
                columns[key] = truth(function, len(pins))
            literals[index] = aig.apply(columns[key], arguments)
    return literals


def formal_points(edited, patched, scan_ends):
    """Pairs of nets that must compute the same function: register D pins, clock gate enables, outputs and
    macro inputs, with problems that no function comparison can settle."""
    points = []
    problems = []
    common = sorted(set(edited.registers) & set(patched.registers))
    for register in common:
        points.append((f"register {register} D", edited.pins_in[edited.registers[register]].get(
            edited.masters[edited.registers[register]].flop["data"]),
            patched.pins_in[patched.registers[register]].get(patched.masters[patched.registers[register]].flop["data"])))
    gates = set()
    for register in common:
        pair = (edited.register_gate[register][0], patched.register_gate[register][0])
        if None not in pair and pair not in gates:
            gates.add(pair)
            points.append((f"gate {patched.cell_names[pair[1]]} enable", edited.enable_net[pair[0]],
                           patched.enable_net[pair[1]]))
    for bit, index in sorted(edited.output_bits.items()):
        if bit in scan_ends:
            continue
        if bit not in patched.output_bits:
            problems.append(f"output {bit} is not in the patched netlist")
            continue
        points.append((f"output {bit}", index, patched.output_bits[bit]))
    patched_cells = {name: cell for cell, name in enumerate(patched.cell_names)}
    for cell, kind in enumerate(edited.kinds):
        if kind != "macro":
            continue
        other = patched_cells.get(edited.cell_names[cell])
        for pin, index in sorted(edited.pins_in[cell].items()):
            source = patched.pins_in[other].get(pin) if other is not None else None
            if source is None:
                problems.append(f"macro pin {edited.cell_names[cell]}/{pin} is not connected in the patched netlist")
                continue
            points.append((f"macro pin {edited.cell_names[cell]}/{pin}", index, source))
    return points, problems


def run_abc(aig, outputs, folder, conflicts):
    """Prove each output of a miter constant 0 with yosys-abc: a status and, if not, a counterexample."""
    path = os.path.join(folder, "miter.aig")
    keys = aig.write(path, outputs)
    script = (f"&r {path}; &sat -a -z -C {conflicts}; &w {os.path.join(folder, 'proved.aig')}; &put; "
              f"write_cex {os.path.join(folder, 'cex.txt')}; print_status")
    try:
        done = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"yosys-abc did not run: {error}")
    if done.returncode:
        raise CheckError(f"yosys-abc failed: {(done.stdout + done.stderr).strip()[-400:]}")
    with open(os.path.join(folder, "proved.aig"), "rb") as handle:
        handle.readline()
        proved = [handle.readline().strip() == b"0" for _ in range(len(outputs))]
    examples = {}
    cex_path = os.path.join(folder, "cex.txt")
    text = open(cex_path).read() if os.path.exists(cex_path) else ""
    for match in re.finditer(r"# CEX for output (\d+)\s*#\s*([01]+)", text):
        examples[int(match[1])] = {key: int(bit) for key, bit in zip(keys, match[2])}
    status = []
    for number in range(len(outputs)):
        if number in examples:
            status.append("differs")
        elif proved[number]:
            status.append("proved")
        else:
            status.append("undecided")
    summary = re.search(r"Status array contains.*", done.stdout)
    return status, examples, summary[0] if summary else "no status line"


def formal_compare(edited, patched, pairs, held, folder, conflicts=200000):
    """Decide every pair (name, edited net, patched net, inverted): structurally equal literals, or by SAT.

    Returns the verdict of every pair and the counterexamples, each a value per boundary key.
    """
    started = time.time()
    aig = Aig({key: level for key, level in held.items()})
    for key in sorted(edited.keys | patched.keys):
        aig.input(key)
    left = net_literals(edited, aig, held)
    right = net_literals(patched, aig, held)
    verdicts = {}
    outputs = []
    names = []
    for name, edited_net, patched_net, inverted in pairs:
        if edited_net is None or patched_net is None:
            verdicts[name] = "unconnected"
            continue
        one, other = left[edited_net], right[patched_net]
        if one is None or other is None:
            same_status = edited.status[edited_net] == patched.status[patched_net]
            verdicts[name] = "same clock or undriven net" if one is None and other is None and same_status \
                else "clock or undriven in one netlist"
            continue
        other ^= inverted
        if one == other:
            verdicts[name] = "structure"
            continue
        if one == other ^ 1:
            verdicts[name] = "differs"
            outputs.append(1)
            names.append(name)
            continue
        outputs.append(aig.differ(one, other))
        names.append(name)
    examples = {}
    summary = "no SAT call"
    if outputs:
        os.makedirs(folder, exist_ok=True)
        status, found, summary = run_abc(aig, outputs, folder, conflicts)
        for number, name in enumerate(names):
            verdicts[name] = "SAT proof" if status[number] == "proved" else status[number]
            if number in found:
                examples[name] = found[number]
    counts = Counter(verdicts.values())
    log(f"formal: {len(pairs)} points, {len(aig.nodes)} AIG nodes, {len(outputs)} sent to yosys-abc ({summary}): "
        + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) + f" ({time.time() - started:.1f} s)")
    return verdicts, examples


class Examples:
    """Counterexamples as simulation vectors, one per example, 0 on every key that none of them sets."""

    def __init__(self, examples):
        self.vectors = len(examples)
        self.mask = (1 << self.vectors) - 1
        self.values = defaultdict(int)
        for position, example in enumerate(examples):
            for key, bit in example.items():
                if bit:
                    self.values[key] |= 1 << position

    def value(self, key):
        return self.values.get(key, 0)



# Tcl change file

def tcl_word(text):
    if text == "":
        return "{}"
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    if re.search(r"[{}\\\s\"]", text):
        raise CheckError(f"name '{text}' cannot be written as a plain Tcl list element")
    return "{" + text + "}"


def write_changes(path, edits, inputs):
    groups = [
        ("eco_nets", "New nets", [[name] for name in edits.nets]),
        ("eco_cells", "New cells", edits.cells),
        ("eco_pins", "Pins of new cells", edits.pins),
        ("eco_moves", "Pins of the final netlist moved, an empty net disconnects", edits.moves),
        ("eco_removed", "Cells to delete", [[name] for name in edits.removed]),
        ("eco_registers_removed", "Registers removed", [[name] for name in edits.registers_removed]),
    ]
    lines = [f"# Written by scripts/eco_diff.py from {inputs['final']}, with {inputs['patched']} "
             f"against {inputs['base']}"]
    for variable, label, rows in groups:
        lines.append("")
        lines.append(f"# {label}")
        if not rows:
            lines.append(f"set {variable} {{}}")
            continue
        lines.append(f"set {variable} {{")
        for row in rows:
            words = [tcl_word(str(word)) for word in row]
            lines.append("  " + (words[0] if len(words) == 1 else "{" + " ".join(words) + "}"))
        lines.append("}")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tcl_words(text, where):
    """Words of a Tcl list or command, braces stripped; no substitution is read."""
    words = []
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
            continue
        if character == "{":
            depth = 1
            start = position + 1
            position += 1
            while position < len(text) and depth:
                if text[position] == "\\":
                    raise CheckError(f"{where}: backslashes are not read")
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            if depth:
                raise CheckError(f"{where}: unbalanced brace")
            words.append(text[start:position - 1])
            if position < len(text) and not text[position].isspace():
                raise CheckError(f"{where}: text after a closing brace")
            continue
        start = position
        while position < len(text) and not text[position].isspace():
            if text[position] in "{}\"\\;":
                raise CheckError(f"{where}: '{text[position]}' inside a bare word")
            position += 1
        words.append(text[start:position])
    return words


def read_changes(path):
    if not os.path.isfile(path):
        raise CheckError(f"no change file at {path}")
    with open(path) as handle:
        text = handle.read()

    # Split into commands, a command running on while a brace is open
    commands = []
    current = []
    depth = 0
    start_line = 1
    for number, line in enumerate(text.split("\n"), 1):
        if depth == 0 and not current:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start_line = number
        current.append(line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise CheckError(f"{path}:{number}: unbalanced brace")
        if depth == 0:
            commands.append((start_line, "\n".join(current)))
            current = []
    if current:
        raise CheckError(f"{path}:{start_line}: unbalanced brace")

    shapes = {"eco_nets": 1, "eco_cells": 2, "eco_pins": 3, "eco_moves": 3, "eco_removed": 1,
              "eco_registers_removed": 1}
    values = {}
    for line, command in commands:
        where = f"{path}:{line}"
        if re.search(r"[$\[\]]", command.split("{", 1)[0]):
            raise CheckError(f"{where}: substitution is not read")
        words = tcl_words(command, where)
        if len(words) != 3 or words[0] != "set" or words[1] not in shapes:
            raise CheckError(f"{where}: expected 'set eco_... {{...}}', found '{command[:60]}'")
        if words[1] in values:
            raise CheckError(f"{where}: {words[1]} is set twice")
        rows = []
        for element in tcl_words(words[2], where):
            row = tcl_words(element, where) if shapes[words[1]] > 1 else [element]
            if len(row) != shapes[words[1]]:
                raise CheckError(f"{where}: {words[1]} element '{element}' has {len(row)} words, not "
                                 f"{shapes[words[1]]}")
            rows.append(tuple(row) if shapes[words[1]] > 1 else row[0])
        values[words[1]] = rows
    missing = sorted(set(shapes) - set(values))
    if missing:
        raise CheckError(f"{path}: {', '.join(missing)} not set")
    edits = Edits()
    edits.nets = values["eco_nets"]
    edits.cells = values["eco_cells"]
    edits.pins = values["eco_pins"]
    edits.moves = values["eco_moves"]
    edits.removed = values["eco_removed"]
    edits.registers_removed = values["eco_registers_removed"]
    return edits


# Edited netlist

def apply_changes(netlist, design, edits, library):
    """The final netlist with the edits made, every name checked."""
    instances = {}
    for master_name, name, pins in netlist.instances:
        master = library[master_name]
        bits = {}
        for pin, connected in pins.items():
            for pin_bit, bit in zip(master.pin_bits[pin], connected):
                bits[pin_bit] = design.net_names[design.net_index[bit]] if bit in design.net_index else bit
        instances[name] = [master_name, bits]
    known = set(design.net_index) - {ZERO, ONE}
    new_nets = set()
    for name in edits.nets:
        if name in known or name in new_nets or name in netlist.ranges:
            raise CheckError(f"new net {name} already exists")
        new_nets.add(name)
    known |= new_nets

    def pin_of(instance, pin):
        if instance not in instances:
            raise CheckError(f"no instance {instance}")
        master = library[instances[instance][0]]
        if pin not in master.directions:
            raise CheckError(f"{instance}: {master.name} has no pin {pin}")
        return instances[instance][1]

    def net_of(name):
        if name not in known:
            raise CheckError(f"no net {name} in the final netlist or eco_nets")
        return name

    new_cells = set()
    for instance, master in edits.cells:
        if instance in instances:
            raise CheckError(f"new cell {instance} already exists")
        if master not in library:
            raise CheckError(f"new cell {instance}: unknown cell {master}")
        instances[instance] = [master, {}]
        new_cells.add(instance)
    for instance, pin, name in edits.pins:
        if instance not in new_cells:
            raise CheckError(f"eco_pins names {instance}, which is not a new cell")
        bits = pin_of(instance, pin)
        if pin in bits:
            raise CheckError(f"{instance}/{pin} is connected twice")
        bits[pin] = net_of(name)
    for instance, pin, name in edits.moves:
        if instance in new_cells:
            raise CheckError(f"eco_moves names new cell {instance}")
        bits = pin_of(instance, pin)
        if name:
            bits[pin] = net_of(name)
        else:
            bits.pop(pin, None)
    removed = set()
    for instance in edits.removed:
        if instance not in instances or instance in new_cells:
            raise CheckError(f"eco_removed names {instance}, which is not a cell of the final netlist")
        removed.add(instance)
    for instance in edits.registers_removed:
        if instance not in removed:
            raise CheckError(f"removed register {instance} is not in eco_removed")
        if library[instances[instance][0]].kind != "flop":
            raise CheckError(f"removed register {instance} is not a flop")

    # Rebuild the instance list with whole pins
    edited = Netlist(netlist.path)
    edited.module = netlist.module
    edited.ports = list(netlist.ports)
    edited.directions = dict(netlist.directions)
    edited.ranges = dict(netlist.ranges)
    edited.scalars = set(netlist.scalars) | netlist.implicit | new_nets
    edited.assigns = list(netlist.assigns)
    order = [name for _, name, _ in netlist.instances] + [instance for instance, _ in edits.cells]
    for name in order:
        if name in removed:
            continue
        master_name, bits = instances[name]
        master = library[master_name]
        pins = {}
        for pin, pin_bits in master.pin_bits.items():
            connected = [bits.get(pin_bit) for pin_bit in pin_bits]
            if all(bit is None for bit in connected):
                continue
            if any(bit is None for bit in connected):
                raise CheckError(f"{name}/{pin} would be connected in part")
            pins[pin] = connected
        edited.instances.append((master_name, name, pins))
    return edited


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def verilog_bit(bit, netlist):
    if bit == ZERO:
        return "1'b0"
    if bit == ONE:
        return "1'b1"
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match[1] in netlist.ranges:
        return f"{verilog_name(match[1])}[{match[2]}]"
    return verilog_name(bit)


def write_netlist(netlist, path):
    lines = [f"module {verilog_name(netlist.module)} ({', '.join(verilog_name(port) for port in netlist.ports)});"]
    for name, direction in netlist.directions.items():
        width = f"[{netlist.ranges[name][0]}:{netlist.ranges[name][1]}] " if name in netlist.ranges else ""
        lines.append(f"  {direction} {width}{verilog_name(name)};")
    for name, (high, low) in netlist.ranges.items():
        if name not in netlist.directions:
            lines.append(f"  wire [{high}:{low}] {verilog_name(name)};")
    for name in sorted(netlist.scalars):
        if name not in netlist.directions:
            lines.append(f"  wire {verilog_name(name)};")
    for left, right in netlist.assigns:
        lines.append(f"  assign {verilog_bit(left, netlist)} = {verilog_bit(right, netlist)};")
    for master, name, pins in netlist.instances:
        connections = []
        for pin, bits in pins.items():
            text = ", ".join(verilog_bit(bit, netlist) for bit in bits)
            connections.append(f".{pin}({text if len(bits) == 1 else '{' + text + '}'})")
        lines.append(f"  {master} {verilog_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Proof of the edits

class Structural:
    """Comparer that leaves every function to the formal proof, so that only clock structure is compared."""

    def compare(self, base_net, patched_net, name):
        return None


def prove(label, edits, context):
    """Compare the edited final netlist with the patched one, register by register and output by output."""
    started = time.time()
    library = context["library"]
    patched = context["patched"]
    failures = []

    # Apply the edits and read the written netlist back
    edited_netlist = apply_changes(context["final_netlist"], context["final"], edits, library)
    write_netlist(edited_netlist, context["edited_path"])
    edited_netlist = read_netlist(context["edited_path"])
    edited = Design("edited", edited_netlist, library, context["synthesized_gate"])
    log(f"proof {label}: wrote and read back {context['edited_path']}, {len(edited.cell_names)} cells "
        f"({time.time() - started:.1f} s)")
    if edited.implicit:
        failures.append(f"{edited.implicit} nets are used without a declaration")

    # Check connections: no undriven input, no cell left without a load
    undriven = []
    for cell, inputs in enumerate(edited.pins_in):
        for pin, index in inputs.items():
            if index > 1 and edited.driver[index] is None and index not in edited.inputs:
                undriven.append(f"{edited.cell_names[cell]}/{pin} ({edited.net_names[index]})")
    if undriven:
        failures.append(f"{len(undriven)} pins read undriven nets, such as {undriven[0]}")
    floating = []
    for cell, kind in enumerate(edited.kinds):
        if kind in ("logic", "tie", "gate") and edited.cell_names[cell] not in context["unloaded_names"]:
            if not any(edited.loads[index] or index in edited.outputs for index in edited.pins_out[cell].values()):
                floating.append(edited.cell_names[cell])
    if floating:
        failures.append(f"{len(floating)} cells have no load and are not in eco_removed, such as {floating[0]}")

    # Check the registers and the scan chains
    missing = sorted(set(patched.registers) - set(edited.registers))
    extra = sorted(set(edited.registers) - set(patched.registers))
    if missing or extra:
        failures.append(f"registers differ: {len(missing)} missing, such as {missing[:1]}, {len(extra)} extra, "
                        f"such as {extra[:1]}")
    chains, _, chain_problems = scan_chains(edited)
    if chain_problems:
        failures.append(f"{len(chain_problems)} scan chain problems, such as {chain_problems[0]}")
    lengths = {port: len(chain["flops"]) for port, chain in chains.items()}

    # Prove every register, enable, output and macro pin, and every decision of the plan, by SAT
    compared = {"registers": 0, "outputs": 0, "macro pins": 0, "decisions": 0}
    differing = []
    examples = []
    methods = {}
    try:
        edited.clocking()
        edited.levelize()
        edited.simulate(Stimulus(64, 1), {}, set(), context["exhaustive"], context["held"])
        _, _, changed_enable = compare_designs(edited, patched, Structural(), lambda verdicts: None)
        differing += [f"register {register} clock ({', '.join(change['reasons'])})"
                      for register, change in sorted(changed_enable.items())]
        points, problems = formal_points(edited, patched, context["scan_ends"])
        failures.extend(problems)
        pairs = [(name, one, other, 0) for name, one, other in points]
        for name, (net, inverted) in context.get("claims", ()):
            pairs.append((f"decision {name} = {'~' if inverted else ''}{patched.net_names[net]}",
                          edited.net_index.get(name), net, inverted))
        verdicts, found = formal_compare(edited, patched, pairs, context["held"],
                                         os.path.join(os.path.dirname(context["edited_path"]) or ".",
                                                      f"formal_{label}"))
        for name, _, _, _ in pairs:
            kind = "decisions" if name.startswith("decision") else "registers" if name.startswith("register") \
                else "outputs" if name.startswith("output") else "macro pins" if name.startswith("macro") else None
            if kind:
                compared[kind] += 1
            if verdicts[name] not in ("structure", "SAT proof", "same clock or undriven net"):
                differing.append(f"{name} ({verdicts[name]})")
        examples = list(found.values())
        if differing:
            failures.append(f"{len(differing)} functions differ or are undecided, such as {'; '.join(differing[:3])}")
        log(f"proof {label}: compared {compared['registers']} registers, {compared['outputs']} outputs, "
            f"{compared['macro pins']} macro pins and {compared['decisions']} decisions formally, "
            f"{len(examples)} counterexamples")
        methods = dict(Counter(verdicts.values()))
    except CheckError as error:
        failures.append(str(error))
    for failure in failures:
        log(f"proof {label}: FAIL: {failure}")
    log(f"proof {label}: {'pass' if not failures else 'fail'} ({time.time() - started:.1f} s)")
    return {"passed": not failures, "failures": failures, "differing": differing[:50], "compared": compared,
            "methods": methods, "chain_lengths": lengths, "seconds": round(time.time() - started, 1),
            "examples": examples}


def report_ways(ways):
    names = [way for way in ("copy", "rectify") if way in ways]
    if not names:
        return
    titles = {"copy": "cone copy", "rectify": "rectification"}
    rows = [
        ("cells added", "cells_added"), ("  um2", "area_added"),
        ("cells removed", "cells_removed"), ("  um2", "area_removed"),
        ("  of which hold buffers", "hold_buffers_removed"), ("  of which registers", "registers_removed"),
        ("final pins moved", "pins_moved"), ("final nets re-driven", "nets_redriven"),
        ("final cells kept with new inputs", "cells_kept_with_new_inputs"),
        ("  of which with one input changed", "cells_kept_with_one_input_changed"),
        ("cuts found by simulation", "cuts_found_by_simulation"),
        ("nets touched", "nets_touched"), ("  new nets", "new_nets"),
        ("  final nets with a changed pin set", "final_nets_changed"),
        ("area difference um2", "area_difference"),
    ]
    print()
    print(f"{'':<38}" + "".join(f"{titles[way]:>16}" for way in names))
    for label, key in rows:
        cells = []
        for way in names:
            value = ways[way]["figures"][key]
            cells.append(f"{value:>16.3f}" if isinstance(value, float) else f"{value:>16}")
        print(f"{label:<38}" + "".join(cells))
    kinds = sorted({kind for way in names for kind in ways[way]["figures"]["moves"]})
    for kind in kinds:
        print(f"{'  moved: ' + kind:<38}" + "".join(f"{ways[way]['figures']['moves'].get(kind, 0):>16}"
                                                   for way in names))
    for way in names:
        for title, key in (("added", "added"), ("removed", "removed")):
            print()
            print(f"{titles[way]}, cells {title}:")
            for row in ways[way]["figures"][key]:
                print(f"  {row['cell']:<28}{row['count']:>7}{row['area']:>11.4f}")
    print()


def make_changes(arguments, designs, final_netlist, library, stimuli, key_ids, held, removed, new, changed_enable):
    """Write the edits of one way, proven, as a Tcl change file."""
    started = time.time()
    base, patched, final = designs["base"], designs["patched"], designs["final"]
    if new:
        raise CheckError(f"{len(new)} new registers, which a change file does not hold")
    if changed_enable:
        raise CheckError(f"{len(changed_enable)} registers with a changed clock gate, which a change file does "
                         f"not hold")
    if set(final.registers) != set(base.registers):
        raise CheckError("the final netlist's registers are not those of the base netlist")
    inputs = {"base": base.path, "patched": patched.path, "final": final.path}

    # Simulate every round at once, the patched netlist in full for the proof
    joined = Joined(stimuli)
    final.simulate(joined, key_ids, set(), arguments.exhaustive, held, full=False)
    patched.simulate(joined, key_ids, set(), arguments.exhaustive, held)
    log(f"changes: simulated the final and patched netlists on {joined.vectors} vectors of {len(stimuli)} rounds "
        f"({time.time() - started:.1f} s)")
    chains, _, chain_problems = scan_chains(final)
    if chain_problems:
        raise CheckError(f"scan chains of the final netlist: {chain_problems[0]}")
    unloaded = {final.cell_names[cell] for cell, kind in enumerate(final.kinds) if kind in ("logic", "tie")
                and not any(final.loads[index] or index in final.outputs for index in final.pins_out[cell].values())}
    log(f"changes: {len(chains)} scan chains, {len(unloaded)} cells of the final netlist already without a load")

    context = {"library": library, "patched": patched, "final": final, "final_netlist": final_netlist,
               "synthesized_gate": re.compile(arguments.synthesized_gate), "joined": joined, "key_ids": key_ids,
               "held": held, "exhaustive": arguments.exhaustive, "unloaded_names": unloaded,
               "scan_ends": {chain["end"] for chain in chains.values() if chain["end"]}}
    stem = os.path.splitext(arguments.changes)[0]
    edited_stem = os.path.splitext(arguments.edited)[0]

    # Prove a given change file alone
    if arguments.prove_only:
        log(f"changes: proving {arguments.changes}")
        edits = read_changes(arguments.changes)
        context["edited_path"] = arguments.edited
        try:
            proof = prove("file", edits, context)
            proof.pop("examples", None)
        except CheckError as error:
            proof = {"passed": False, "failures": [str(error)]}
            log(f"proof file: FAIL: {error}")
        return {"passed": proof["passed"], "proof": proof, "file": arguments.changes}

    # Plan, write and prove each way, adding the counterexamples of a failed proof to the vectors and planning
    # again, since a decision that simulation alone supports can be wrong
    ways = {}
    for way, rectify in (("copy", False), ("rectify", True)):
        path = f"{stem}.{way}.tcl"
        context["edited_path"] = f"{edited_stem}.{way}.v"
        entry = {"path": path, "edited": context["edited_path"], "counterexamples": 0}
        ways[way] = entry
        for attempt in range(1, arguments.proof_rounds + 1):
            began = time.time()
            try:
                edits, figures, claims = plan_edits(final, patched, removed, library, rectify, arguments,
                                                    context["joined"].mask, chains)
            except CheckError as error:
                log(f"changes {way}: FAIL: {error}")
                entry["error"] = str(error)
                entry.pop("figures", None)
                break
            write_changes(path, edits, inputs)
            entry["figures"] = figures
            log(f"changes {way}, plan {attempt}: {figures['cells_added']} cells added, {figures['cells_removed']} "
                f"removed, {figures['pins_moved']} pins moved, {figures['nets_redriven']} nets re-driven, "
                f"{figures['decisions']} decisions, wrote {path} ({time.time() - began:.1f} s)")
            context["claims"] = claims
            try:
                proof = prove(way, read_changes(path), context)
            except CheckError as error:
                proof = {"passed": False, "failures": [str(error)], "examples": []}
                log(f"proof {way}: FAIL: {error}")
            examples = proof.pop("examples", [])
            entry["proof"] = proof
            entry["plans"] = attempt
            if proof["passed"] or not examples:
                break
            if attempt == arguments.proof_rounds:
                log(f"changes {way}: still failing after {attempt} plans")
                break

            # Simulate the counterexamples with every earlier vector
            stimuli.append(Examples(examples))
            entry["counterexamples"] += len(examples)
            joined = Joined(stimuli)
            final.simulate(joined, key_ids, set(), arguments.exhaustive, held, full=False)
            patched.simulate(joined, key_ids, set(), arguments.exhaustive, held, full=False)
            context["joined"] = joined
            log(f"changes {way}: added {len(examples)} counterexamples, {joined.vectors} vectors in all")
        context.pop("claims", None)
    report_ways({way: entry for way, entry in ways.items() if "figures" in entry})

    # Write the smaller way that passed
    passed = [way for way, entry in ways.items() if entry.get("proof", {}).get("passed")]
    result = {"ways": ways, "passed": bool(passed), "file": None}
    if not passed:
        log("changes: no way passed its proof, so no change file is written")
        return result
    chosen = min(passed, key=lambda way: (ways[way]["figures"]["cells_added"], ways[way]["figures"]["nets_touched"]))
    shutil.copyfile(ways[chosen]["path"], arguments.changes)
    shutil.copyfile(ways[chosen]["edited"], arguments.edited)
    result.update({"chosen": chosen, "file": arguments.changes, "edited": arguments.edited,
                   "chain_lengths": ways[chosen]["proof"]["chain_lengths"]})
    lengths = ways[chosen]["proof"]["chain_lengths"]
    for port in sorted(lengths, key=lambda name: int(BIT_INDEX.search(name)[1]) if BIT_INDEX.search(name) else 0):
        before = len(chains[port]["flops"]) if port in chains else 0
        log(f"changes: chain {port} -> {chains[port]['end'] if port in chains else '?'}: {before} flops, "
            f"{lengths[port]} after the removal")
    log(f"changes: wrote {arguments.changes} ({chosen}) and {arguments.edited} ({time.time() - started:.1f} s)")
    return result


# Run

def run(arguments):
    started = time.time()
    macros = set(filter(None, arguments.macros.split(",")))
    synthesized_gate = re.compile(arguments.synthesized_gate)
    patterns = arguments.liberty or DEFAULT_LIBERTY
    if arguments.vectors < 3:
        raise CheckError("at least 3 vectors are needed")

    # Read the netlists and the cells they use
    netlists = {}
    for label, path in (("base", arguments.base), ("patched", arguments.patched), ("final", arguments.final)):
        log(f"reading {label} netlist {path}")
        netlists[label] = read_netlist(path)
    masters = set()
    for netlist in netlists.values():
        masters.update(master for master, _, _ in netlist.instances)
    if arguments.changes:
        masters.update([INVERTER, BUFFER] + [cell for cell, _ in TIE_CELLS.values()])
        if arguments.prove_only:
            masters.update(master for _, master in read_changes(arguments.changes).cells)
    log(f"reading {len(masters)} cells from the Liberty ({time.time() - started:.1f} s)")
    library = read_library(patterns, masters, macros)
    designs = {label: Design(label, netlist, library, synthesized_gate) for label, netlist in netlists.items()}
    final_netlist = netlists["final"]
    del netlists
    base, patched, final = designs["base"], designs["patched"], designs["final"]
    for design in designs.values():
        cells = Counter(design.kinds)
        log(f"{design.label}: {len(design.cell_names)} cells ({cells['flop']} registers, {cells['gate']} clock gates, "
            f"{cells['macro']} macros), {len(design.net_names)} nets")
        if design.implicit:
            log(f"{design.label}: {design.implicit} nets are used without a declaration")

    # Simulate both syntheses with the same values on every boundary
    one_sided = (base.keys - patched.keys) | (patched.keys - base.keys)
    held = {}
    for setting in arguments.hold or DEFAULT_HOLD:
        name, _, level = setting.partition("=")
        if f"port:{name}" not in base.keys | patched.keys and not arguments.hold:
            continue
        if level not in ("0", "1") or f"port:{name}" not in base.keys | patched.keys:
            raise CheckError(f"--hold {setting}: expected an input port of either netlist and 0 or 1")
        held[f"port:{name}"] = int(level)
    stimulus = Stimulus(arguments.vectors, arguments.seed)
    key_ids = {}
    for design in (base, patched):
        design.clocking()
        design.levelize()
        design.simulate(stimulus, key_ids, one_sided, arguments.exhaustive, held)
    log(f"simulated {arguments.vectors} vectors on {len(key_ids)} boundary signals, "
        f"{len(one_sided)} of them in one netlist only, {len(held)} held ({time.time() - started:.1f} s)")
    key_names = {value: key for key, value in key_ids.items()}
    comparer = Comparer(base, patched, key_names, arguments.exhaustive, held)
    vectors = [arguments.vectors]
    stimuli = [stimulus]

    # Resimulate from the vectors that found a difference until a round finds nothing new
    def refine(verdicts):
        current = stimulus
        for design in (base, patched):
            design.first_values = design.values
        log("first comparison: " + ", ".join(f"{name} {count}" for name, count in sorted(comparer.methods.items())))
        quiet = 0
        for round_number in range(2, arguments.rounds + 1):
            targeted, everything = comparer.pools(64)
            if not everything or not comparer.unsettled:
                break
            current = current.guided(targeted, everything, arguments.vectors, arguments.seed * 1000 + round_number)
            stimuli.append(current)
            for design in (base, patched):
                design.simulate(current, key_ids, one_sided, arguments.exhaustive, held, full=False)
            vectors.append(arguments.vectors)
            found = comparer.refine(round_number, verdicts)
            log(f"round {round_number}: {arguments.vectors} vectors from {len(everything)} differing ones "
                f"({len(targeted)} words aimed at), {found} more differences ({time.time() - started:.1f} s)")
            quiet = 0 if found else quiet + 1
            if quiet == arguments.quiet_rounds:
                break
        else:
            if comparer.unsettled and len(vectors) == arguments.rounds:
                log(f"stopped at the limit of {arguments.rounds} rounds while rounds still found differences")

    # Compare registers
    removed = sorted(set(base.registers) - set(patched.registers))
    new = set(patched.registers) - set(base.registers)
    common, changed_data, changed_enable = compare_designs(base, patched, comparer, refine)
    log(f"registers: {len(common)} in both, {len(removed)} removed, {len(new)} new, {len(changed_data)} with a "
        f"changed D function, {len(changed_enable)} with a changed clock gate ({time.time() - started:.1f} s)")
    log("comparison methods: " + ", ".join(f"{name} {count}" for name, count in sorted(comparer.methods.items())))

    # List words with only some bits changed, where simulation may have missed a rare condition
    sizes = Counter(word_of(register) for register in common)
    changed_words = Counter(word_of(register) for register in changed_data)
    partial = {word: [count, sizes[word]] for word, count in sorted(changed_words.items()) if count < sizes[word]}
    log(f"{len(partial)} register words have only some bits with a changed D"
        + (": " + ", ".join(f"{word} {count} of {size}" for word, (count, size) in list(partial.items())[:8])
           if partial else ""))

    # Simulate the final netlist on the first and last rounds, to find nets that the patch can reuse
    final.levelize()
    final.simulate(stimuli[0], key_ids, one_sided, arguments.exhaustive, held)
    final.first_values = final.values
    if len(stimuli) > 1:
        final.simulate(stimuli[-1], key_ids, one_sided, arguments.exhaustive, held, full=False)
    log(f"simulated the final netlist on rounds 1 and {len(stimuli)} ({time.time() - started:.1f} s)")

    # Patch, removal and nets, as ceilings and with reuse
    patch = collect_patch(final, patched, new, changed_data, changed_enable, library)
    log(f"patch: {patch['cells']} cells, {patch['area']:.3f} um2, reading {patch['boundary_nets']} boundary nets; "
        f"{patch['reuse_cells']} cells where equal nets of the final netlist are reused")
    removal = estimate_removal(final, library, removed, changed_data, changed_enable, patch, patched, set())
    reuse_removal = estimate_removal(final, library, removed, changed_data, changed_enable, patch, patched,
                                     patch["reused_nets_set"])
    log(f"removal: {removal['cells']} cells, {removal['area']:.3f} um2 in {final.path}; "
        f"{reuse_removal['cells']} cells with reuse")
    nets = count_nets(final, patched, patch, patch["cell_set"], patch["boundary_set"], set(), removal)
    reuse_nets = count_nets(final, patched, patch, patch["reuse_set"], patch["reuse_boundary_set"],
                            patch["reused_nets_set"], reuse_removal)

    # Summary by module
    modules = defaultdict(Counter)
    for register in new:
        modules[module_of(register)]["new"] += 1
    for register in removed:
        modules[module_of(register)]["removed"] += 1
    for register in changed_data:
        modules[module_of(register)]["changed_d"] += 1
    for register in changed_enable:
        modules[module_of(register)]["changed_enable"] += 1
    print()
    print(f"{'module':<16}{'new':>6}{'removed':>9}{'changed D':>11}{'changed enable':>16}")
    for module in sorted(modules):
        row = modules[module]
        print(f"{module:<16}{row['new']:>6}{row['removed']:>9}{row['changed_d']:>11}{row['changed_enable']:>16}")
    total = Counter()
    for row in modules.values():
        total.update(row)
    print(f"{'total':<16}{total['new']:>6}{total['removed']:>9}{total['changed_d']:>11}{total['changed_enable']:>16}")
    print()
    print(f"{'':<34}{'ceiling':>10}{'um2':>11}{'with reuse':>12}{'um2':>11}")
    print(f"{'patch logic cells':<34}{patch['logic_cells']:>10}{patch['logic_area']:>11.3f}"
          f"{patch['reuse_logic_cells']:>12}{patch['reuse_logic_area']:>11.3f}")
    print(f"{'patch clock gates':<34}{patch['gate_cells']:>10}{patch['gate_area']:>11.3f}"
          f"{patch['gate_cells']:>12}{patch['gate_area']:>11.3f}")
    print(f"{'patch registers':<34}{patch['register_cells']:>10}{patch['register_area']:>11.3f}"
          f"{patch['register_cells']:>12}{patch['register_area']:>11.3f}")
    print(f"{'cells added':<34}{patch['cells']:>10}{patch['area']:>11.3f}"
          f"{patch['reuse_cells']:>12}{patch['reuse_area']:>11.3f}")
    print(f"{'cells removed from the final':<34}{removal['cells']:>10}{removal['area']:>11.3f}"
          f"{reuse_removal['cells']:>12}{reuse_removal['area']:>11.3f}")
    print(f"{'  of which registers':<34}{removal['registers_removed']:>10}{'':>11}"
          f"{reuse_removal['registers_removed']:>12}")
    print(f"{'nets touched':<34}{nets['total']:>10}{'':>11}{reuse_nets['total']:>12}")
    print(f"{'  new nets':<34}{nets['new']:>10}{'':>11}{reuse_nets['new']:>12}")
    print(f"{'  nets of the final netlist':<34}{nets['final']:>10}{'':>11}{reuse_nets['final']:>12}")
    print()
    for port, chain in removal["chains"].items():
        positions = ", ".join(str(item["position"]) for item in chain["removed"])
        log(f"chain {port} -> {chain['end']} ({chain['length']} flops) loses {len(chain['removed'])} at {positions}")
    for problem in removal["chain_problems"][:5]:
        log(f"scan chain note: {problem}")
    if removal["still_read"]:
        log(f"{len(removal['still_read'])} loads still read removed registers, such as {removal['still_read'][0]}")
    if nets["unmapped"]:
        log(f"{len(nets['unmapped'])} patch inputs have no net in the final netlist, such as {nets['unmapped'][0]}")

    elapsed = time.time() - started
    result = {
        "inputs": {"base": base.path, "patched": patched.path, "final": final.path, "liberty": patterns,
                   "macros": sorted(macros)},
        "vectors": sum(vectors),
        "vectors_by_round": vectors,
        "held": {key.split(":", 1)[1]: level for key, level in held.items()},
        "seed": arguments.seed,
        "exhaustive_inputs": arguments.exhaustive,
        "seconds": round(elapsed, 1),
        "boundary_signals": len(key_ids),
        "one_sided_signals": sorted(one_sided),
        "methods": dict(comparer.methods),
        "partial_words": partial,
        "modules": {module: dict(row) for module, row in sorted(modules.items())},
        "registers": {
            "common": len(common),
            "new": sorted(new),
            "removed": removed,
            "changed_d": {register: changed_data[register] for register in sorted(changed_data)},
            "changed_enable": {register: changed_enable[register] for register in sorted(changed_enable)},
        },
        "patch": {key: value for key, value in patch.items() if not key.endswith("_set")
                  and key not in ("needed_gates", "enable_only")},
        "removal": {key: value for key, value in removal.items() if key not in ("touched", "gone", "moved")},
        "removal_with_reuse": {key: value for key, value in reuse_removal.items()
                               if key not in ("touched", "gone", "moved", "chains", "chain_problems")},
        "moved_registers": sorted(removal["moved"]),
        "nets": nets,
        "nets_with_reuse": reuse_nets,
    }

    # Edits of the final netlist, proven
    if arguments.changes:
        result["changes"] = make_changes(arguments, designs, final_netlist, library, stimuli, key_ids, held,
                                         removed, new, changed_enable)
        elapsed = time.time() - started
        result["seconds"] = round(elapsed, 1)
    if arguments.json:
        os.makedirs(os.path.dirname(arguments.json) or ".", exist_ok=True)
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
        log(f"wrote {arguments.json}")
    log(f"done in {elapsed:.1f} s")
    return result


# Self-test

CHANGE_FIELDS = ("nets", "cells", "pins", "moves", "removed", "registers_removed")


def tcl_lengths(path):
    """List lengths of a change file as plain tclsh reads it."""
    script = f"source {{{os.path.abspath(path)}}}\n" + "".join(
        f"puts [llength $eco_{field}]\n" for field in CHANGE_FIELDS)
    try:
        done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        log(f"tclsh did not run: {error}")
        return None
    if done.returncode:
        log(f"tclsh failed: {done.stderr.strip()}")
        return None
    return [int(line) for line in done.stdout.split()]


def self_test(arguments):
    failures = []

    out = arguments.out or tempfile.mkdtemp(prefix="eco_diff_")

    def case(name, base, patched, final, checks, changes=None, prove_only=False):
        log(f"self-test {name}: running")
        settings = argparse.Namespace(**vars(arguments))
        settings.base = os.path.join(arguments.cases, base)
        settings.patched = os.path.join(arguments.cases, patched)
        settings.final = os.path.join(arguments.cases, final)
        settings.json = os.path.join(out, f"{name}.json")
        settings.changes = changes
        settings.prove_only = prove_only
        settings.edited = os.path.join(out, f"{name}_edited.v")
        try:
            result = run(settings)
        except CheckError as error:
            result = {"error": str(error)}
        for description, held in checks:
            try:
                good = held(result)
            except (KeyError, TypeError, IndexError):
                good = False
            log(f"self-test {name}: {description}: {'ok' if good else 'wrong'}")
            if not good:
                failures.append(f"{name}: {description}")

    registers = lambda result: result["registers"]
    case("changed", "base.v", "changed.v", "final.v", [
        ("r_x[1] and r_z have a changed D", lambda r: sorted(registers(r)["changed_d"]) == ["r_x[1]", "r_z"]),
        ("r_y, rebuilt from other cells, is unchanged", lambda r: "r_y" not in registers(r)["changed_d"]),
        ("r_old is removed and r_new is new", lambda r: registers(r)["removed"] == ["r_old"]
         and registers(r)["new"] == ["r_new"]),
        ("only r_w has a changed enable", lambda r: list(registers(r)["changed_enable"]) == ["r_w"]),
        ("the renumbered gate of r_x is the same gate", lambda r: all(
            not name.startswith("r_x") for name in registers(r)["changed_enable"])),
        ("the patch holds five logic cells, r_new and its gate", lambda r: r["patch"]["logic_cells"] == 5
         and r["patch"]["register_cells"] == 1 and r["patch"]["gate_cells"] == 1),
        ("r_w's new enable a & b is found in the final netlist", lambda r: r["patch"]["reuse_logic_cells"] == 4),
        ("the final netlist loses r_old, its hold buffer, the XOR, r_z's AND and inverter",
         lambda r: r["removal"]["cells"] == 5 and r["removal"]["registers_removed"] == 1),
        ("the OR that also drives out1 stays", lambda r: "u_or_en" not in r["removal"]["cell_names"]),
        ("r_old is found on chain scan_in[0] at position 2", lambda r: r["removal"]["chains"]["scan_in[0]"]
         ["removed"] == [{"position": 2, "register": "r_old"}]),
    ])
    case("same", "base.v", "base.v", "final.v", [
        ("no register changes", lambda r: not registers(r)["changed_d"] and not registers(r)["changed_enable"]
         and not registers(r)["new"] and not registers(r)["removed"]),
        ("an empty patch and no removal", lambda r: r["patch"]["cells"] == 0 and r["removal"]["cells"] == 0),
    ])
    case("unknown_cell", "base.v", "unknown_cell.v", "final.v", [
        ("stops on the unknown cell", lambda r: "AND2x9_ASAP7_75t_R" in r.get("error", "")),
    ])
    case("bad_line", "base.v", "bad_line.v", "final.v", [
        ("stops on the unparsed line", lambda r: "bad_line.v:" in r.get("error", "")),
    ])

    # Change file of the load case, written and proven both ways
    changes = os.path.join(out, "load_changes.tcl")
    ways = lambda r: r["changes"]["ways"]
    copy = lambda r: ways(r)["copy"]["figures"]
    rectify = lambda r: ways(r)["rectify"]["figures"]

    def moves_of(path):
        return set(read_changes(path).moves)

    case("load_changes", "load_base.v", "load_patched.v", "load_final.v", [
        ("both ways pass their proof", lambda r: ways(r)["copy"]["proof"]["passed"]
         and ways(r)["rectify"]["proof"]["passed"]),
        ("rectification is written, with fewer cells added", lambda r: r["changes"]["chosen"] == "rectify"
         and rectify(r)["cells_added"] < copy(r)["cells_added"]),
        ("the cone copy moves the D pins of the 10 changed registers", lambda r: copy(r)["moves"]["register D"] == 10),
        ("rectification re-drives hold, found by simulation", lambda r: "hold" in rectify(r)["redriven"]
         and rectify(r)["cuts_found_by_simulation"] == 1),
        ("rectification keeps the hold buffer of r_p[1]", lambda r: rectify(r)["hold_buffers_removed"] == 1),
        ("the loads of load move to one new net and r_y keeps the old one", lambda r: len(
            {net for instance, pin, net in moves_of(changes) if instance in ("loadbuf_0", "loadbuf_1", "u_load_n")}
            ) == 1 and "u_load" not in read_changes(changes).removed),
        ("u_and_z moves from the removed r_old to c", lambda r: ("u_and_z", "A", "c") in moves_of(changes)),
        ("both chains close around their removed flops", lambda r: r["changes"]["chain_lengths"]
         == {"scan_in[0]": 7, "scan_in[1]": 4}),
        ("the change file names its script and inputs", lambda r: open(changes).readline().startswith(
            "# Written by scripts/eco_diff.py from ") and "load_patched.v" in open(changes).readline()),
        ("tclsh sources the change file to the same lists", lambda r: tcl_lengths(changes)
         == [len(getattr(read_changes(changes), field)) for field in CHANGE_FIELDS]),
    ], changes=changes)

    # Bad change files, each of which the proof must reject
    failed = lambda text: lambda r: not r.get("changes", {}).get("passed", False) and text in json.dumps(r)
    for name, description, text in (
            ("changes_good.tcl", "the hand-kept change file passes", None),
            ("changes_dropped_move.tcl", "a dropped move leaves r_p[2] on the old load", "register r_p[2] D"),
            ("changes_floating.tcl", "a cell left without a load is found", "have no load"),
            ("changes_open_chain.tcl", "an open scan chain is found", "read undriven nets"),
            ("changes_unknown_instance.tcl", "a move on an unknown instance stops", "no instance u_and_zz"),
            ("changes_bad_brace.tcl", "an open brace stops", "unbalanced brace")):
        check = (lambda r: r["changes"]["passed"]) if text is None else failed(text)
        case(name.split(".")[0], "load_base.v", "load_patched.v", "load_final.v", [(description, check)],
             changes=os.path.join(arguments.cases, name), prove_only=True)

    # A wrong edit that random vectors almost never show, over more inputs than the exhaustive limit
    case("changes_rare_term", "wide.v", "wide.v", "wide.v", [
        ("the AND of 20 inputs tied low is found by SAT", failed("register r_all D (differs)"))],
        changes=os.path.join(arguments.cases, "changes_rare_term.tcl"), prove_only=True)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("ECO DIFF SELF-TEST PASS" if not failures else "ECO DIFF SELF-TEST FAIL")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Find the registers that a new synthesis changes, and size the ECO.")
    parser.add_argument("--base", default="build/dcoh/1_synth.v", help="synthesized netlist of the routed layout")
    parser.add_argument("--patched", default="build/v15/fixB2/synth/dcoh.v", help="synthesized netlist of the change")
    parser.add_argument("--final", default="build/dcoh/7_eco.v", help="final netlist of the routed layout")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file pattern (repeat)")
    parser.add_argument("--macros", default=DEFAULT_MACROS, help="black-box cells, comma separated")
    parser.add_argument("--synthesized-gate", default=r"^clockgate\$",
                        help="pattern of clock gate names that synthesis numbers afresh")
    parser.add_argument("--vectors", type=int, default=6144, help="random vectors per boundary signal and round")
    parser.add_argument("--rounds", type=int, default=40, help="simulation rounds at most, the first one random")
    parser.add_argument("--quiet-rounds", type=int, default=3,
                        help="stop after this many rounds in a row that find no new difference")
    parser.add_argument("--hold", action="append", default=[],
                        help="input port held in functional mode, as NAME=0 or NAME=1 (repeat); "
                             f"default {' '.join(DEFAULT_HOLD)} where the port exists")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random values")
    parser.add_argument("--exhaustive", type=int, default=16,
                        help="compare cones of at most this many inputs over every input combination")
    parser.add_argument("--json", default="build/v15/ecodiff/eco_diff.json", help="results written here")
    parser.add_argument("--changes", default=None,
                        help="write the proven edits of the final netlist here as a Tcl change file")
    parser.add_argument("--prove-only", action="store_true", help="prove the change file given by --changes")
    parser.add_argument("--edited", default="build/v15/ecochanges/edited.v",
                        help="edited final netlist written here with --changes")
    parser.add_argument("--eco-prefix", default="eco15_", help="prefix of new cell and net names")
    parser.add_argument("--cut-reach", type=int, default=4,
                        help="changed sinks that a net must reach to be tried as a cut in rectification")
    parser.add_argument("--proof-rounds", type=int, default=12,
                        help="plans at most per way, each after the counterexamples of the last proof")
    parser.add_argument("--hold-buffer", default=r"^HB\d", help="pattern of hold buffer cell names")
    parser.add_argument("--self-test", action="store_true", help="run the cases in --cases and check them")
    parser.add_argument("--cases", default=CASES, help="folder of the self-test netlists")
    parser.add_argument("--out", default=None, help="folder for the self-test results")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    try:
        result = run(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    if arguments.changes and not result["changes"]["passed"]:
        print("FAIL: the edits of the final netlist did not pass their proof")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
