#!/usr/bin/env python3
# =============================================================================
# reset_cones.py  Asynchronous resets that reach several synchronous pins
# =============================================================================

import argparse
import gzip
import random
import re
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


def split_tokens(pattern, text):
    """Group 1 of each match of pattern along text, or None where none fits."""
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            return None
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


# =============================================================================
# Boolean functions
# =============================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


class Function:
    """A Liberty function, compiled to work on bit vectors of patterns."""

    def __init__(self, text, order=None):
        self.text = text
        self.tokens = self.tokenize(text)
        names = sorted({t for t in self.tokens if t[0].isalpha() or t[0] == "_"})
        if order:
            names = [n for n in order if n in names] + [n for n in names if n not in order]
        self.names = names
        self.index = {name: i for i, name in enumerate(names)}
        self.position = 0
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read function \"{text}\"")
        del self.tokens
        self.evaluate = eval(f"lambda v, F: {code}")

        # truth table, one bit a row of the variables
        rows = 1 << len(names)
        self.full = (1 << rows) - 1
        self.masks = []
        for i in range(len(names)):
            block = ((1 << (1 << i)) - 1) << (1 << i)
            period = 1 << (i + 1)
            mask = 0
            for start in range(0, rows, period):
                mask |= block << start
            self.masks.append(mask)
        self.table = self.evaluate(self.masks, self.full)

    @staticmethod
    def tokenize(text):
        text = text.strip()
        tokens = split_tokens(FUNCTION_TOKEN, text)
        if tokens is None:
            raise CheckError(f"cannot read function \"{text}\"")
        return tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    # operands joined by any of symbols, left to right
    def parse_chain(self, operand, symbols, operator):
        code = operand()
        while self.peek() in symbols:
            self.take()
            code = f"({code} {operator} {operand()})"
        return code

    # precedence from low to high: or, and, xor, not
    def parse_or(self):
        return self.parse_chain(self.parse_and, ("+", "|"), "|")

    def parse_and(self):
        code = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^"):
                return code
            code = f"({code} & {self.parse_xor()})"

    def parse_xor(self):
        return self.parse_chain(self.parse_not, ("^",), "^")

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return f"(F & ~{self.parse_not()})"
        code = self.parse_atom()
        while self.peek() == "'":
            self.take()
            code = f"(F & ~{code})"
        return code

    def parse_atom(self):
        token = self.take()
        if token == "(":
            code = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"unbalanced function \"{self.text}\"")
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "F"
        if token is None or token in "!'*&+|^)":
            raise CheckError(f"cannot read function \"{self.text}\"")
        return f"v[{self.index[token]}]"

    def care(self, constants, groups=(), skip=()):
        """Rows that agree with the constant pins and with pins on one net."""
        rows = self.full
        for name, value in constants.items():
            i = self.index.get(name)
            if i is None or name in skip:
                continue
            rows &= self.masks[i] if value else self.full & ~self.masks[i]
        for group in groups:
            ones = zeros = self.full
            for name in group:
                i = self.index.get(name)
                if i is not None:
                    ones &= self.masks[i]
                    zeros &= self.full & ~self.masks[i]
            rows &= ones | zeros
        return rows

    def constant(self, constants, groups=()):
        rows = self.care(constants, groups)
        if self.table & rows == rows:
            return 1
        if self.table & rows == 0:
            return 0
        return None

    def depends(self, pins, constants, groups=()):
        """Whether a change of the pins together can change the value."""
        flip = 0
        low = self.full
        for name in pins:
            i = self.index.get(name)
            if i is not None:
                flip |= 1 << i
                low &= self.full & ~self.masks[i]
        if not flip:
            return False
        differ = (self.table ^ (self.table >> flip)) & low
        return bool(differ & self.care(constants, groups, skip=pins))


# =============================================================================
# Liberty
# =============================================================================

LIBERTY_ITEM = re.compile(
    rb"\n[ \t]*(?:(cell|pin|bus|ff|latch|statetable|type)[ \t]*\(([^)\n]*)\)"
    rb"|(direction|function|clock|clocked_on|next_state|clear|preset|enable|data_in"
    rb"|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin"
    rb"|clock_gate_clock_pin|bus_type|bit_from|bit_to)[ \t]*:[ \t]*([^;\n]*);)")


class Cell:

    def __init__(self, name, source, macro):
        self.name = name
        self.source = source
        self.macro = macro
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.buses = {}
        self.storage = []
        self.gate_kind = None
        self.gate_enable = set()
        self.gate_test = set()
        self.kind = None
        self.cache = {}

    def finish(self, types):
        for bus, (bus_type, direction) in self.buses.items():
            if bus_type not in types:
                raise CheckError(f"{self.source}: cell {self.name} bus {bus} has unknown type {bus_type}")
            first, last = types[bus_type]
            step = -1 if first > last else 1
            bits = [f"{bus}[{i}]" for i in range(first, last + step, step)]
            self.buses[bus] = bits
            del self.directions[bus]
            for bit in bits:
                if direction and self.directions.get(bit) is None:
                    self.directions[bit] = direction
        for pin, direction in self.directions.items():
            if direction not in ("input", "output", "inout", "internal"):
                raise CheckError(f"{self.source}: cell {self.name} pin {pin} has direction {direction}")
        self.inputs = [p for p, d in self.directions.items() if d in ("input", "inout")]
        self.outputs = [p for p, d in self.directions.items() if d in ("output", "inout")]

        if self.macro:
            self.kind = "macro"
            return
        if self.storage or self.gate_kind:
            self.kind = "sequential"
            self.classify_sequential()
            return
        self.kind = "combinational"
        self.tables = {}
        for pin in self.outputs:
            if pin not in self.functions:
                raise CheckError(f"{self.source}: cell {self.name} output {pin} has no function")
            self.tables[pin] = Function(self.functions[pin], self.inputs)
            for name in self.tables[pin].names:
                if name not in self.inputs:
                    raise CheckError(f"{self.source}: cell {self.name} output {pin} is a function of "
                                     f"{name}, which is no input pin")

    def classify_sequential(self):
        self.role = {}
        data = []
        for group in self.storage:
            for key in ("clocked_on", "enable"):
                if key in group:
                    for name in Function(group[key]).names:
                        self.role[name] = "clock"
            for key in ("clear", "preset"):
                if key in group:
                    for name in Function(group[key]).names:
                        self.role.setdefault(name, "async")
            for key in ("next_state", "data_in"):
                if key in group:
                    data.append(group[key])
        if self.gate_kind:
            pins = sorted(self.gate_enable | self.gate_test)
            if not pins:
                raise CheckError(f"{self.source}: clock gate {self.name} names no enable pin")
            data.append(" + ".join(pins))
        for pin in self.clock_pins:
            self.role[pin] = "clock"
        self.data = [Function(text, self.inputs) for text in data]
        for function in self.data:
            for name in function.names:
                if name in self.directions and self.role.get(name) != "clock":
                    self.role[name] = "data"
        for pin in self.inputs:
            if pin not in self.role:
                raise CheckError(f"{self.source}: cell {self.name} input {pin} is neither clock, "
                                 "asynchronous nor data")

    # functional dependence under the constant pins, cached by pattern
    def propagates(self, pins, constants, groups):
        key = ("p", pins, tuple(sorted(constants.items())), groups)
        if key not in self.cache:
            self.cache[key] = [out for out, table in self.tables.items()
                               if table.depends(pins, constants, groups)]
        return self.cache[key]

    def constant_outputs(self, constants, groups):
        key = ("c", tuple(sorted(constants.items())), groups)
        if key not in self.cache:
            self.cache[key] = {out: table.constant(constants, groups)
                               for out, table in self.tables.items()}
        return self.cache[key]

    def samples(self, pins, constants, groups):
        key = ("s", pins, tuple(sorted(constants.items())), groups)
        if key not in self.cache:
            self.cache[key] = any(f.depends(pins, constants, groups) for f in self.data)
        return self.cache[key]


def unquote(text):
    return text.decode().strip().strip('"').strip()


def read_liberty(path, cells, macro):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rb") as handle:
            text = b"\n" + handle.read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")

    types = {}
    new = []
    cell = None
    pin = None
    group = None
    type_name = None
    for match in LIBERTY_ITEM.finditer(text):
        keyword, name, attribute, value = match.groups()
        if keyword:
            keyword = keyword.decode()
            name = unquote(name)
            if keyword == "type":
                type_name = name
                types[name] = [None, None]
            elif keyword == "cell":
                cell = Cell(name, path, macro)
                new.append(cell)
                pin = group = None
            elif cell is None:
                continue
            elif keyword in ("pin", "bus"):
                pin = name
                group = None
                cell.directions.setdefault(pin, None)
                if keyword == "bus":
                    cell.buses[pin] = [None, None]
            elif keyword in ("ff", "latch"):
                group = {"state": [v.strip() for v in name.split(",")]}
                cell.storage.append(group)
                pin = None
            elif keyword == "statetable":
                group = pin = None
            continue

        attribute = attribute.decode()
        value = unquote(value)
        if attribute in ("bit_from", "bit_to"):
            if type_name is not None:
                types[type_name][0 if attribute == "bit_from" else 1] = int(value)
            continue
        if cell is None:
            continue
        if attribute == "clock_gating_integrated_cell":
            cell.gate_kind = value
        elif attribute in ("clocked_on", "next_state", "clear", "preset", "enable", "data_in"):
            if group is not None:
                group[attribute] = value
        elif pin is None:
            continue
        elif attribute == "direction":
            cell.directions[pin] = value
            if pin in cell.buses:
                cell.buses[pin][1] = value
        elif attribute == "bus_type":
            if pin in cell.buses:
                cell.buses[pin][0] = value
        elif attribute == "function":
            cell.functions[pin] = value
        elif attribute == "clock" and value == "true":
            cell.clock_pins.add(pin)
        elif attribute == "clock_gate_clock_pin" and value == "true":
            cell.clock_pins.add(pin)
        elif attribute == "clock_gate_enable_pin" and value == "true":
            cell.gate_enable.add(pin)
        elif attribute == "clock_gate_test_pin" and value == "true":
            cell.gate_test.add(pin)

    if not new:
        raise CheckError(f"no cell in Liberty {path}")
    types = {name: bits for name, bits in types.items() if None not in bits}
    for cell in new:
        for name in [p for p, d in cell.directions.items() if d is None and p not in cell.buses]:
            raise CheckError(f"{path}: cell {cell.name} pin {name} has no direction")
        cell.finish(types)
        cells.setdefault(cell.name, cell)
    return len(new)


# =============================================================================
# Netlist
# =============================================================================

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire|tri|supply0|supply1)\s+(?:wire\s+|reg\s+)?(?:signed\s+)?"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", re.S)
EMPTY_INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(\s*\)$")
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(" + IDENTIFIER
                      + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.\s*(" + IDENTIFIER + r")\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)\s*(,|$)", re.S)
EXPRESSION_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+"
                              r"|\[\s*-?\d+\s*(?::\s*-?\d+\s*)?\]|[{},])")
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")


def net_name(token):
    if token.startswith("\\"):
        name = token[1:].rstrip()
        return name if PLAIN.match(name) else "\\" + name
    return token


def display(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].strip().replace("_", "")
    if any(c in "xX?" for c in digits):
        raise CheckError(f"unknown value {token}")
    if any(c in "zZ" for c in digits):
        return [None] * int(size or 1)
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else 32
    return ["1'b1" if value >> i & 1 else "1'b0" for i in reversed(range(width))]


class Netlist:

    def __init__(self, path, top, cells):
        self.path = path
        self.cells = cells
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.physical = 0
        self.alias = {}
        self.read(path, top)

    # ---- text ---------------------------------------------------------------

    def read(self, path, top):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        if "/*" in text:
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        if "//" in text:
            text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
        if "(*" in text:
            text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

        modules = {net_name(m.group(1)): m for m in MODULE.finditer(text)}
        if not modules:
            raise CheckError(f"no module in {path}")
        if top is None:
            if len(modules) > 1:
                raise CheckError(f"{path} has {len(modules)} modules: name the top")
            top = next(iter(modules))
        if top not in modules:
            raise CheckError(f"{path} has no module {top}")
        self.top = top
        self.modules = set(modules)
        header, body = modules[top].group(2), modules[top].group(3)
        if re.search(r"\b(input|output|inout)\b", header):
            raise CheckError(f"module {top} declares its ports in the header, which is not read")

        statements = []
        assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.endswith("()"):
                empty = EMPTY_INSTANCE.match(statement)
                if empty:
                    self.empty_instance(empty)
                    continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(statement)
            elif word == "assign":
                assigns.append(statement)
            elif word in ("reg", "always", "initial", "function", "task", "generate", "parameter",
                          "localparam", "specify", "defparam"):
                raise CheckError(f"not a structural netlist line: {statement[:100]}")
            else:
                statements.append(statement)
        for statement in assigns:
            self.assign(statement)
        for statement in statements:
            self.instance(statement)

    def empty_instance(self, match):
        cell = net_name(match.group(1))
        if cell not in self.cells:
            if cell in self.modules:
                raise CheckError(f"instance {display(net_name(match.group(2)))} of module {cell}, "
                                 "which is not a Liberty cell")
            self.physical += 1
            return
        self.instances.append((net_name(match.group(2)), self.cells[cell], {}))

    def declare(self, statement):
        match = DECLARATION.match(statement)
        if not match:
            raise CheckError(f"cannot read declaration: {statement[:100]}")
        kind, msb, lsb, names = match.groups()
        names = self.split_names(names, statement)
        for name in names:
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
            if kind == "input":
                self.inputs.append(name)
            elif kind == "output":
                self.outputs.append(name)
            elif kind == "inout":
                self.inputs.append(name)
                self.outputs.append(name)
            elif kind in ("supply0", "supply1"):
                for bit in self.bits(name):
                    self.alias[bit] = "1'b1" if kind == "supply1" else "1'b0"

    @staticmethod
    def split_names(text, statement):
        names = []
        for part in re.findall(r"\\\S+|[^,\s]+", text):
            if part == ",":
                continue
            for piece in ([part] if part.startswith("\\") else part.split(",")):
                piece = piece.strip()
                if not piece:
                    continue
                if "=" in piece or not (piece.startswith("\\") or PLAIN.match(piece)):
                    raise CheckError(f"cannot read declaration: {statement[:100]}")
                names.append(net_name(piece))
        return names

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, text):
        text = text.strip()
        tokens = split_tokens(EXPRESSION_TOKEN, text)
        if tokens is None:
            raise CheckError(f"cannot read connection \"{text[:80]}\"")
        bits, rest = self.items(tokens, 0)
        if rest != len(tokens):
            raise CheckError(f"cannot read connection \"{text[:80]}\"")
        return bits

    def items(self, tokens, i):
        if i < len(tokens) and tokens[i] == "{":
            bits = []
            i += 1
            while True:
                part, i = self.items(tokens, i)
                bits += part
                if i >= len(tokens):
                    raise CheckError("unclosed concatenation")
                if tokens[i] == "}":
                    return bits, i + 1
                if tokens[i] != ",":
                    raise CheckError(f"cannot read concatenation near {tokens[i]}")
                i += 1
        if i >= len(tokens):
            raise CheckError("empty connection item")
        token = tokens[i]
        if "'" in token:
            return constant_bits(token), i + 1
        if token[0] in "{},[" or token[0].isdigit():
            raise CheckError(f"cannot read connection item {token}")
        name = net_name(token)
        if i + 1 < len(tokens) and tokens[i + 1].startswith("["):
            select = tokens[i + 1].strip("[] ").split(":")
            first = int(select[0])
            last = int(select[-1])
            step = -1 if first >= last else 1
            return [f"{name}[{k}]" for k in range(first, last + step, step)], i + 2
        return self.bits(name), i + 1

    def find(self, bit):
        while bit in self.alias and self.alias[bit] != bit:
            bit = self.alias[bit]
        return bit

    def assign(self, statement):
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if not match:
            raise CheckError(f"cannot read assignment: {statement[:100]}")
        left, right = self.expression(match.group(1)), self.expression(match.group(2))
        if len(left) != len(right):
            raise CheckError(f"assignment of {len(right)} bits to {len(left)}: {statement[:100]}")
        for target, value in zip(left, right):
            if value is None:
                continue
            target, value = self.find(target), self.find(value)
            if target != value:
                if target.startswith("1'b"):
                    target, value = value, target
                self.alias[target] = value

    def instance(self, statement):
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"cannot read netlist line: {statement[:100]}")
        cell_name, name, text = match.groups()
        cell_name, name = net_name(cell_name), net_name(name)
        cell = self.cells.get(cell_name)
        if cell is None:
            what = "module" if cell_name in self.modules else "cell"
            raise CheckError(f"instance {display(name)} of unknown {what} {cell_name}")
        connections = {}
        end = 0
        text = text.strip()
        for connection in CONNECTION.finditer(text):
            if connection.start() != end:
                break
            end = connection.end()
            pin, expression = net_name(connection.group(1)), connection.group(2)
            if not expression.strip():
                continue
            bits = self.expression(expression)
            pins = cell.buses.get(pin, [pin])
            if pin not in cell.directions and pin not in cell.buses:
                raise CheckError(f"instance {display(name)}: cell {cell.name} has no pin {pin}")
            if len(bits) != len(pins):
                raise CheckError(f"instance {display(name)}: {len(bits)} bits on pin {pin} "
                                 f"of {len(pins)}")
            for pin_bit, bit in zip(pins, bits):
                if cell.directions.get(pin_bit) is None:
                    raise CheckError(f"instance {display(name)}: direction of {cell.name}/{pin_bit} "
                                     "is unknown")
                if bit is not None:
                    connections[pin_bit] = bit
        if end != len(text):
            raise CheckError(f"cannot read connections of {display(name)}: {text[end:end + 80]}")
        self.instances.append((name, cell, connections))

    # ---- connectivity -------------------------------------------------------

    def connect(self):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        alias = bool(self.alias)
        for index, (name, cell, connections) in enumerate(self.instances):
            for pin, bit in connections.items():
                if alias:
                    bit = self.find(bit)
                    connections[pin] = bit
                direction = cell.directions[pin]
                if direction == "internal":
                    raise CheckError(f"instance {display(name)}: internal pin {pin} is connected")
                if direction in ("input", "inout"):
                    self.loads[bit].append((index, pin))
                if direction in ("output", "inout"):
                    self.drivers[bit].append((index, pin))
        self.output_bits = set()
        for port in self.outputs:
            for bit in self.bits(port):
                self.output_bits.add(self.find(bit))

    def port_bits(self, port):
        if port not in self.inputs:
            raise CheckError(f"{self.top} has no input port {port}")
        return [self.find(bit) for bit in self.bits(port)]


# =============================================================================
# Constants in functional mode
# =============================================================================

def propagate_constants(netlist, settings):
    value = {"1'b0": 0, "1'b1": 1}
    work = []
    for port, level in settings:
        for bit in netlist.port_bits(port):
            value[bit] = level
            work.append(bit)
    for index, (name, cell, connections) in enumerate(netlist.instances):
        if cell.kind == "combinational" and not any(
                cell.directions[p] in ("input", "inout") for p in connections):
            evaluate(netlist, index, value, work)
    for bit in ("1'b0", "1'b1"):
        work.append(bit)

    while work:
        bit = work.pop()
        for index, pin in netlist.loads.get(bit, ()):
            if netlist.instances[index][1].kind == "combinational":
                evaluate(netlist, index, value, work)
    return value


def pin_constants(cell, connections, value):
    constants = {}
    for pin in cell.inputs:
        bit = connections.get(pin)
        if bit is not None and bit in value:
            constants[pin] = value[bit]
    return constants


def shared_nets(cell, connections, value, skip=()):
    """Input pins of one instance that share a net, which they keep equal."""
    pins = defaultdict(list)
    for pin in cell.inputs:
        bit = connections.get(pin)
        if bit is not None and bit not in value and pin not in skip:
            pins[bit].append(pin)
    return tuple(tuple(group) for group in pins.values() if len(group) > 1)


def evaluate(netlist, index, value, work):
    name, cell, connections = netlist.instances[index]
    constants = pin_constants(cell, connections, value)
    groups = shared_nets(cell, connections, value)
    for pin, level in cell.constant_outputs(constants, groups).items():
        bit = connections.get(pin)
        if level is None or bit is None or bit in value:
            continue
        value[bit] = level
        work.append(bit)


# =============================================================================
# Cones
# =============================================================================

def find_sources(netlist, value, ports):
    sources = []
    for port in ports:
        bits = {bit: False for bit in netlist.port_bits(port)}
        sources.append((port, "port", bits, port))
    for name, cell, connections in netlist.instances:
        if cell.kind != "sequential":
            continue
        asynchronous = [p for p in cell.inputs if cell.role.get(p) == "async"]
        live = [p for p in asynchronous if connections.get(p) is not None and connections[p] not in value]
        if not live:
            continue
        outputs = [p for p in cell.outputs if connections.get(p) is not None]
        label = f"{display(name)} ({', '.join(outputs)})" if outputs else display(name)
        bits = {connections[p]: source_inversion(cell, p) for p in outputs}
        sources.append((label, "register", bits, " ".join([label] + [display(b) for b in bits])))
    return sources


def trace(netlist, value, bits):
    endpoints = set()
    clocks = set()
    ports = set()
    masked = 0
    seen = set(b for b in bits if b not in value)
    work = list(seen)
    while work:
        bit = work.pop()
        if bit in netlist.output_bits:
            ports.add(bit)
        reached = defaultdict(list)
        for index, pin in netlist.loads.get(bit, ()):
            reached[index].append(pin)
        for index, pins in reached.items():
            name, cell, connections = netlist.instances[index]
            if cell.kind == "macro":
                for pin in pins:
                    (clocks if pin in cell.clock_pins else endpoints).add((index, pin))
                continue
            pins = tuple(sorted(pins))
            constants = pin_constants(cell, connections, value)
            groups = shared_nets(cell, connections, value, skip=pins)
            if cell.kind == "combinational":
                for out in cell.propagates(pins, constants, groups):
                    target = connections.get(out)
                    if target is not None and target not in value and target not in seen:
                        seen.add(target)
                        work.append(target)
                continue
            for pin in pins:
                if cell.role[pin] == "clock":
                    clocks.add((index, pin))
            data = tuple(p for p in pins if cell.role[p] == "data")
            if not data:
                continue
            # a scan input on the net of a data input counts once, as the data input
            alone = [p for p in data if cell.samples((p,), constants, groups)]
            if not alone and cell.samples(data, constants, groups):
                alone = data[:1]
            endpoints.update((index, pin) for pin in alone)
            masked += len(data) - len(alone)
    return endpoints, clocks, ports, masked


def pin_label(netlist, index, pin):
    return f"{display(netlist.instances[index][0])}/{pin}"


def match_text(netlist, index, pin):
    name, cell, connections = netlist.instances[index]
    nets = [display(connections[p]) for p in cell.outputs if p in connections]
    return " ".join([pin_label(netlist, index, pin)] + nets)


# =============================================================================
# Decision diagrams
# =============================================================================

class DiagramFull(Exception):
    pass


class Diagram:
    """Reduced ordered decision diagrams, node 0 false and node 1 true."""

    def __init__(self, limit):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise DiagramFull()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def apply(self, operator, a, b):
        if operator in ("and", "or"):
            # 0 decides an and, 1 an or
            deciding, neutral = (0, 1) if operator == "and" else (1, 0)
            if a == deciding or b == deciding:
                return deciding
            if a == neutral or a == b:
                return b
            if b == neutral:
                return a
        else:
            if a == b:
                return 0
            if a == 0:
                return b
            if b == 0:
                return a
        if a > b:
            a, b = b, a
        key = (operator, a, b)
        found = self.cache.get(key)
        if found is not None:
            return found
        va, la, ha = self.nodes[a]
        vb, lb, hb = self.nodes[b]
        variable = min(va, vb)
        if va != variable:
            la = ha = a
        if vb != variable:
            lb = hb = b
        found = self.node(variable, self.apply(operator, la, lb), self.apply(operator, ha, hb))
        self.cache[key] = found
        return found

    def support(self, root):
        seen = set()
        variables = set()
        stack = [root]
        while stack:
            node = stack.pop()
            if node < 2 or node in seen:
                continue
            seen.add(node)
            variable, low, high = self.nodes[node]
            variables.add(variable)
            stack += [low, high]
        return variables


class Edge:
    """A diagram node with the operators that compiled functions use."""

    __slots__ = ("diagram", "node")

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def other(self, value):
        if isinstance(value, Edge):
            return value.node
        if value == 0:
            return 0
        raise CheckError(f"constant {value} in a function")

    def __and__(self, value):
        return Edge(self.diagram, self.diagram.apply("and", self.node, self.other(value)))

    def __or__(self, value):
        return Edge(self.diagram, self.diagram.apply("or", self.node, self.other(value)))

    def __xor__(self, value):
        return Edge(self.diagram, self.diagram.apply("xor", self.node, self.other(value)))

    def __invert__(self):
        return Edge(self.diagram, self.diagram.apply("xor", self.node, 1))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


# =============================================================================
# Dependence of an endpoint on its source
# =============================================================================

class Resolver:
    """Simulates the cone of one endpoint pin with the source at 0 and at 1."""

    def __init__(self, netlist, value, exhaustive, patterns, rounds, gate_limit, node_limit):
        self.node_limit = node_limit
        self.netlist = netlist
        self.value = value
        self.exhaustive = exhaustive
        self.patterns = patterns
        self.rounds = rounds
        self.gate_limit = gate_limit
        self.driver = {}
        for bit, drivers in netlist.drivers.items():
            if len(drivers) == 1 and netlist.instances[drivers[0][0]][1].kind == "combinational":
                self.driver[bit] = drivers[0]

    def inputs(self, bit):
        index, pin = self.driver[bit]
        name, cell, connections = self.netlist.instances[index]
        table = cell.tables[pin]
        return table, [connections.get(p, ("open", index, p)) for p in table.names]

    def cone(self, root, source):
        order = []
        leaves = []
        state = {}
        stack = [(root, False)]
        while stack:
            bit, expanded = stack.pop()
            if expanded:
                state[bit] = "done"
                order.append(bit)
                continue
            if bit in state:
                continue
            if bit in source or bit in self.value or bit not in self.driver:
                state[bit] = "leaf"
                if bit not in source and bit not in self.value:
                    leaves.append(bit)
                continue
            state[bit] = "open"
            stack.append((bit, True))
            for item in self.inputs(bit)[1]:
                if item not in state:
                    stack.append((item, False))
                elif state[item] == "open":
                    # a combinational loop is cut into a free input
                    state[item] = "leaf"
                    leaves.append(item)
            if len(order) + len(stack) > self.gate_limit:
                return None, None
        return order, leaves

    def depends(self, root, source):
        """True, False, or None where the cone is too large to decide."""
        order, leaves = self.cone(root, source)
        if order is None:
            return None
        if len(leaves) <= self.exhaustive:
            width = 1 << len(leaves)
            vectors = {}
            for i, leaf in enumerate(leaves):
                block = ((1 << (1 << i)) - 1) << (1 << i)
                mask = 0
                for start in range(0, width, 1 << (i + 1)):
                    mask |= block << start
                vectors[leaf] = mask
            return self.differs(root, source, order, vectors, width)

        # Conditions such as a full counter are rare at even odds, so each
        # round draws every input at odds of its own, from 1/32 to 31/32.
        generator = random.Random(len(leaves) * 7919 + len(order))
        width = self.patterns
        for _ in range(self.rounds):
            vectors = {}
            for leaf in leaves:
                word = generator.getrandbits(width)
                for _ in range(generator.randrange(5)):
                    word &= generator.getrandbits(width)
                if generator.randrange(2):
                    word = ~word & ((1 << width) - 1)
                vectors[leaf] = word
            if self.differs(root, source, order, vectors, width):
                return True

        # no pattern told, so the diagram decides, within the recursion depth
        if len(leaves) > 400:
            return None
        diagram = Diagram(self.node_limit)
        vector = {leaf: Edge(diagram, diagram.node(i + 1, 0, 1)) for i, leaf in enumerate(leaves)}
        state = Edge(diagram, diagram.node(0, 0, 1))
        for bit, inverted in source.items():
            vector[bit] = ~state if inverted else state
        true = Edge(diagram, 1)
        try:
            for bit in order:
                if bit in vector:
                    continue
                table, items = self.inputs(bit)
                vector[bit] = table.evaluate([self.vector(item, vector, true, Edge(diagram, 0))
                                              for item in items], true)
            result = self.vector(root, vector, true, Edge(diagram, 0))
        except DiagramFull:
            return None
        return 0 in diagram.support(result.node)

    def differs(self, root, source, order, vectors, width):
        full = (1 << width) - 1
        results = []
        for level in (0, full):
            vector = dict(vectors)
            for bit, inverted in source.items():
                vector[bit] = full & ~level if inverted else level
            for bit in order:
                if bit in vector:
                    continue
                table, items = self.inputs(bit)
                vector[bit] = table.evaluate([self.vector(item, vector, full, 0) for item in items], full)
            results.append(self.vector(root, vector, full, 0))
        return results[0] != results[1]

    def vector(self, item, vector, full, empty):
        if item in vector:
            return vector[item]
        if item in self.value:
            return full if self.value[item] else empty
        raise CheckError(f"no value for {item} in a cone")


def source_inversion(cell, pin):
    function = cell.functions.get(pin, "").replace(" ", "")
    for group in cell.storage:
        state = group["state"]
        if len(state) > 1 and function in (state[1], f"!{state[0]}", f"{state[0]}'"):
            return True
    return False


# =============================================================================
# Report
# =============================================================================

def count(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def check_sources(netlist, value, sources, resolver, show):
    results = []
    for label, kind, bits, names in sources:
        candidates, clocks, ports, masked = trace(netlist, value, bits)

        # keep the endpoints whose value can change with the source
        endpoints = []
        dropped = unproven = 0
        for index, pin in sorted(candidates):
            depends = resolver.depends(netlist.instances[index][2][pin], bits)
            if depends is False:
                dropped += 1
                continue
            unproven += depends is None
            endpoints.append((index, pin))
        results.append((names, endpoints))

        status = "FINDING" if len(endpoints) > 1 else "CLOCK" if clocks else "ok"
        macros = sum(netlist.instances[i][1].kind == "macro" for i, _ in endpoints)
        instances = len({i for i, _ in endpoints})
        notes = [f"{count(endpoints, 'endpoint')} on {count(range(instances), 'instance')}"]
        if macros:
            notes.append(count(range(macros), "macro pin"))
        if ports:
            notes.append(count(ports, "output port bit"))
        if masked:
            notes.append(f"{count(range(masked), 'pin')} masked by constants")
        if dropped:
            notes.append(f"{dropped} independent of the source")
        if unproven:
            notes.append(f"{unproven} unproven")
        print(f"{status:8} {kind} {label}: {', '.join(notes)}")
        labels = sorted(pin_label(netlist, i, p) for i, p in endpoints)
        if labels:
            shown = labels[:show]
            tail = f" and {len(labels) - len(shown)} more" if len(labels) > len(shown) else ""
            print(f"         {', '.join(shown)}{tail}")
        for index, pin in sorted(clocks):
            print(f"CLOCK    {kind} {label} reaches clock pin {pin_label(netlist, index, pin)}")
            results.append((names, "clock"))
    return results


def check_expected(netlist, results, expect, expect_single):
    missing = 0
    findings = [(names, endpoints) for names, endpoints in results
                if endpoints != "clock" and len(endpoints) > 1]
    for item in expect:
        source_pattern, *endpoint_patterns = item.split("::")
        matches = [endpoints for names, endpoints in findings if re.search(source_pattern, names)]
        problems = [] if matches else ["no finding from such a source"]
        for pattern in endpoint_patterns:
            if not any(re.search(pattern, match_text(netlist, i, p))
                       for endpoints in matches for i, p in endpoints):
                problems.append(f"no endpoint like {pattern}")
        missing += bool(problems)
        print(f"{'missing' if problems else 'found':8} finding {item}"
              + (f" ({'; '.join(problems)})" if problems else ""))
    for item in expect_single:
        source_pattern, endpoint_pattern = item.split("::")
        matches = [endpoints for names, endpoints in results
                   if endpoints != "clock" and re.search(source_pattern, names)]
        good = bool(matches) and all(
            len(endpoints) == 1 and re.search(endpoint_pattern, match_text(netlist, *endpoints[0]))
            for endpoints in matches)
        missing += not good
        print(f"{'found' if good else 'missing':8} single endpoint {item}"
              + ("" if matches else " (no such source)"))
    return missing


def main():
    parser = argparse.ArgumentParser(description="Asynchronous resets that reach several synchronous pins")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--lib", action="append", default=[], help="standard cell Liberty")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty")
    parser.add_argument("--port", action="append", default=[], help="reset port asserted asynchronously")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 in functional mode")
    parser.add_argument("--show", type=int, default=6, help="endpoints listed a source")
    parser.add_argument("--exhaustive", type=int, default=16, help="free cone inputs simulated exhaustively")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns a round")
    parser.add_argument("--rounds", type=int, default=64, help="rounds of random patterns for larger cones")
    parser.add_argument("--gate-limit", type=int, default=20000, help="largest cone simulated")
    parser.add_argument("--node-limit", type=int, default=50000, help="largest decision diagram")
    parser.add_argument("--expect", action="append", default=[],
                        help="SOURCE_RE::ENDPOINT_RE::... a finding that must be there")
    parser.add_argument("--expect-single", action="append", default=[],
                        help="SOURCE_RE::ENDPOINT_RE a source that must reach that endpoint alone")
    options = parser.parse_args()

    start = time.time()
    try:
        if not options.lib:
            raise CheckError("no standard cell Liberty given")
        cells = {}
        for path in options.lib:
            read_liberty(path, cells, macro=False)
        for path in options.macro_lib:
            read_liberty(path, cells, macro=True)

        settings = []
        for item in options.constant:
            port, _, level = item.partition("=")
            if level not in ("0", "1"):
                raise CheckError(f"constant {item} is not PORT=0 or PORT=1")
            settings.append((port, int(level)))

        netlist = Netlist(options.netlist, options.top, cells)
        netlist.connect()
        value = propagate_constants(netlist, settings)
        sources = find_sources(netlist, value, options.port)

        kinds = defaultdict(int)
        for name, cell, connections in netlist.instances:
            kinds[cell.kind] += 1
        print(f"netlist {netlist.path}: module {netlist.top}, {len(netlist.instances)} instances "
              f"({kinds['sequential']} sequential, {kinds['macro']} macros), "
              f"{netlist.physical} physical cells without pins")
        print(f"constants {' '.join(options.constant) or 'none'}: {len(value) - 2} constant nets")

        resolver = Resolver(netlist, value, options.exhaustive, options.patterns, options.rounds,
                            options.gate_limit, options.node_limit)
        results = check_sources(netlist, value, sources, resolver, options.show)
    except CheckError as error:
        print(f"ERROR {error}")
        return 2

    findings = sum(endpoints == "clock" or len(endpoints) > 1 for _, endpoints in results)
    print(f"summary {netlist.top}: {len(sources)} sources, {findings} findings, "
          f"{time.time() - start:.1f} s")

    if not options.expect and not options.expect_single:
        return 1 if findings else 0
    missing = check_expected(netlist, results, options.expect, options.expect_single)
    if options.expect:
        return 0 if findings and not missing else 1
    return 0 if not findings and not missing else 1


if __name__ == "__main__":
    sys.exit(main())
