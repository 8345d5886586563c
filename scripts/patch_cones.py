#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import heapq
import json
import math
import os
import random
import re
import subprocess
import sys
import tomllib
from collections import ChainMap, defaultdict

KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SPARE_TYPES = ("INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "XOR2x1", "AO22x1")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z][A-Z0-9_]*_$")


class Failure(Exception):
    pass


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# LIBERTY
# Functions, pin directions, flip-flops, latches and clock gates of the cells that a netlist uses.

class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise Failure(f"cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.tree = self.parse_or()
        if self.index != len(self.tokens):
            raise Failure(f"cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_unary())
        else:
            node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise Failure("unbalanced parenthesis in a Liberty function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise Failure(f"unexpected '{token}' in a Liberty function")
        return ("var", token)


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop = None
        self.latch = None
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def kit_libraries(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavour in FLAVOURS.values():
        for group in KIT_GROUPS:
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*"))
            if len(found) != 1:
                raise Failure(f"expected one {group} {flavour} slow-corner library in {folder}, found {len(found)}")
            paths.append(found[0])
    paths.append(os.path.join(folder, "fakeram_256x128.lib"))
    return paths


def read_liberty(paths, wanted):
    cells = {}
    group_line = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute_line = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
    for path in paths:
        types = {}
        stack = []
        cell = None
        with open_text(path) as text:
            for line in text:
                bare = re.sub(r'"[^"]*"', '""', line)
                opens = bare.count("{")
                header = group_line.match(line) if opens else None
                if header:
                    kind, argument = header.group(1), header.group(2).strip('"')
                    stack.append((kind, argument, {}))
                    opens -= 1
                    if kind == "cell":
                        cell = Cell(argument) if argument in wanted else None
                else:
                    attribute = attribute_line.match(line)
                    if attribute and stack:
                        stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
                for _ in range(opens):
                    stack.append(("", "", {}))
                for _ in range(bare.count("}")):
                    if not stack:
                        break
                    kind, argument, attributes = stack.pop()
                    if kind == "type":
                        types[argument] = (int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0)))
                    elif cell is None:
                        continue
                    elif kind in ("pin", "bus") and len(stack) == 2:
                        cell.directions[argument] = attributes.get("direction", "")
                        if "function" in attributes:
                            cell.functions[argument] = Expression(attributes["function"]).tree
                        if attributes.get("clock") == "true":
                            cell.clock_pins.add(argument)
                        if kind == "bus":
                            bus_type = attributes.get("bus_type")
                            if bus_type not in types:
                                raise Failure(f"{path}: bus {argument} of {cell.name} has an unknown type")
                            cell.buses[argument] = types[bus_type]
                    elif kind == "ff" and len(stack) == 2:
                        states = [name.strip() for name in argument.split(",")]
                        cell.flop = (states[0], states[1], Expression(attributes["next_state"]).tree,
                                     Expression(attributes["clocked_on"]).tree)
                    elif kind == "latch" and len(stack) == 2:
                        cell.latch = argument
                    elif kind == "cell":
                        if "clock_gating_integrated_cell" in attributes:
                            cell.clock_gate = True
                        cells[cell.name] = cell
                        cell = None
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


# NETLIST
# Structural Verilog as Yosys and OpenROAD write it, blasted to single bits.

class Netlist:
    TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")

    def __init__(self, path):
        self.path = path
        with open(path) as text:
            source = text.read()
        source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
        source = re.sub(r"\(\*.*?\*\)", " ", source, flags=re.S)
        source = re.sub(r"//[^\n]*", " ", source)
        self.tokens = []
        for match in self.TOKEN.finditer(source):
            escaped, word, sized, number, mark = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("id", word))
            elif sized is not None:
                self.tokens.append(("const", sized))
            elif number is not None:
                self.tokens.append(("num", number))
            else:
                self.tokens.append(("mark", mark))
        self.index = 0
        self.ranges = {}
        self.ports = []
        self.instances = []
        self.assigns = []
        self.parse()
        del self.tokens

    def error(self, message):
        raise Failure(f"{self.path}: {message} near token {self.index}")

    def take(self, kind=None, value=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.error(f"expected {value or kind}, found {token[1]}")
        self.index += 1
        return token[1]

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("id", "module")
        self.name = self.take("id")
        while self.peek() != ";":
            self.take()
        self.take()
        while True:
            word = self.peek()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take("num"))
            self.take("mark", ":")
            lsb = int(self.take("num"))
            self.take("mark", "]")
            width = (msb, lsb)
        while True:
            name = self.take("id")
            if width:
                self.ranges[name] = width
            if kind != "wire":
                self.ports.append((name, kind))
            if self.take("mark") == ";":
                return

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def constant(self, text):
        size, value = text.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        width = int(size) if size else 32
        if re.search(r"[xXzZ?]", digits):
            digits = re.sub(r"[xXzZ?]", "0", digits)
        number = int(digits, base)
        return ["$1" if number >> bit & 1 else "$0" for bit in range(width - 1, -1, -1)]

    def expression(self):
        token = self.tokens[self.index]
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take("mark") == "}":
                    return bits
        if token[0] == "const":
            self.take()
            return self.constant(token[1])
        if token[0] == "num":
            self.take()
            return self.constant(f"32'd{token[1]}")
        name = self.take("id")
        if self.peek() == "[":
            self.take()
            high = int(self.take("num"))
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take("num"))
            self.take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return self.bits_of(name)

    def assignment(self):
        self.take("id", "assign")
        while True:
            left = self.expression()
            self.take("mark", "=")
            right = self.expression()
            if len(left) != len(right):
                self.error("assignment of unequal widths")
            self.assigns.extend(zip(left, right))
            if self.take("mark") == ";":
                return

    def instance(self):
        master = self.take("id")
        name = self.take("id")
        self.take("mark", "(")
        pins = {}
        while self.peek() != ")":
            self.take("mark", ".")
            pin = self.take("id")
            self.take("mark", "(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take("mark", ")")
            if self.peek() == ",":
                self.take()
        self.take()
        self.take("mark", ";")
        self.instances.append((master, name, pins))


# COMBINATIONAL VIEW
# Every register becomes a cut point: its state is an input q:NAME and its next state an output n:NAME (a
# clock gate on its clock path folds in as an enable). Ports, macro pins and latch outputs are the other cut
# points. Nets are prefixed w: so that they never meet a cut name.

class View:
    def __init__(self, netlist, cells, holds, ignored_outputs, rename=None, inverted=()):
        self.nodes = {}
        self.inputs = set()
        self.outputs = {}
        self.registers = {}
        self.macros = {}
        self.notes = []
        self.temporary = 0
        rename = rename or {}
        self.inverted = set(inverted)
        drivers = {}
        self.ordered = None

        def drive(bit, owner):
            if bit in drivers:
                raise Failure(f"{netlist.path}: net {bit} has several drivers")
            drivers[bit] = owner

        for name, kind in netlist.ports:
            for bit in netlist.bits_of(name):
                if kind == "input":
                    drive(bit, ("port", bit))
                elif kind != "output":
                    raise Failure(f"{netlist.path}: inout port {name}")
        for left, right in netlist.assigns:
            drive(left, ("assign", right))

        unknown = set()
        for master, name, pins in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                if any(pins.values()):
                    unknown.add(master)
                continue
            for pin, bits in pins.items():
                expected = self.pin_bits(cell, pin)
                if expected is None:
                    raise Failure(f"{netlist.path}: {master} has no pin {pin} ({name})")
                if bits and len(bits) != len(expected):
                    raise Failure(f"{netlist.path}: {name}/{pin} has {len(bits)} bits, {master} has {len(expected)}")
                direction = cell.directions[pin]
                for bit, pin_bit in zip(bits, expected):
                    if direction == "output":
                        drive(bit, ("cell", name, pin_bit))
        if unknown:
            raise Failure(f"{netlist.path}: no Liberty model for {', '.join(sorted(unknown))}")

        self.drivers = drivers
        self.instances = {name: (cells[master], master, self.connections(cells[master], pins))
                          for master, name, pins in netlist.instances if master in cells}

        # Ports and assignments
        for name, kind in netlist.ports:
            for bit in netlist.bits_of(name):
                if kind == "input":
                    held = self.held_value(bit, holds)
                    if held is None:
                        self.inputs.add(f"i:{bit}")
                        self.nodes[f"w:{bit}"] = ("buf", f"i:{bit}")
                    else:
                        self.nodes[f"w:{bit}"] = ("const", held)
        for left, right in netlist.assigns:
            self.nodes[f"w:{left}"] = ("buf", self.net(right))

        # Cells
        for name, (cell, master, connected) in self.instances.items():
            if cell.clock_gate:
                continue
            if cell.flop:
                self.add_register(netlist, name, rename.get(name, register_name(name)), cell, connected)
            elif cell.latch:
                for pin in cell.outputs():
                    if pin in connected:
                        self.inputs.add(f"l:{name}/{pin}")
                        self.nodes[self.net(connected[pin])] = ("buf", f"l:{name}/{pin}")
            elif not cell.functions:
                self.add_macro(netlist, name, cell, connected)
            else:
                for pin in cell.outputs():
                    if pin not in connected:
                        continue
                    if pin not in cell.functions:
                        raise Failure(f"{netlist.path}: output {pin} of {master} has no function")
                    values = {other: self.net(connected.get(other)) for other in cell.inputs()}
                    self.nodes[self.net(connected[pin])] = self.build(cell.functions[pin], values)

        # Outputs
        for name, kind in netlist.ports:
            if kind != "output" or any(fnmatch.fnmatchcase(name, pattern) for pattern in ignored_outputs):
                continue
            for bit in netlist.bits_of(name):
                self.outputs[f"o:{bit}"] = self.net(bit)

        # Undriven nets read 0
        undriven = 0
        for node in list(self.nodes.values()):
            for argument in node[1:]:
                if isinstance(argument, str) and argument.startswith("w:") and argument not in self.nodes:
                    self.nodes[argument] = ("const", 0)
                    undriven += 1
        for net in self.outputs.values():
            if net.startswith("w:") and net not in self.nodes:
                self.nodes[net] = ("const", 0)
                undriven += 1
        if undriven:
            self.notes.append(f"{undriven} undriven nets read as 0")

    @staticmethod
    def pin_bits(cell, pin):
        if pin in cell.buses:
            high, low = cell.buses[pin]
            step = -1 if high >= low else 1
            return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        if pin in cell.directions:
            return [pin]
        return None

    def connections(self, cell, pins):
        connected = {}
        for pin, bits in pins.items():
            for bit, pin_bit in zip(bits, self.pin_bits(cell, pin)):
                connected[pin_bit] = bit
        return connected

    @staticmethod
    def held_value(bit, holds):
        for pattern, value in holds.items():
            if fnmatch.fnmatchcase(bit, pattern):
                return value
        return None

    @staticmethod
    def net(bit):
        if bit is None or bit == "$0":
            return "$0"
        if bit == "$1":
            return "$1"
        return f"w:{bit}"

    def fresh(self):
        self.temporary += 1
        return f"t:{self.temporary}"

    def gate(self, kind, *arguments):
        name = self.fresh()
        self.nodes[name] = (kind,) + arguments
        return name

    def build(self, tree, values):
        kind = tree[0]
        if kind == "var":
            if tree[1] not in values:
                raise Failure(f"function reads unknown pin {tree[1]}")
            return ("buf", values[tree[1]])
        if kind == "const":
            return ("const", tree[1])
        if kind == "not":
            return ("not", self.operand(tree[1], values))
        return (kind, self.operand(tree[1], values), self.operand(tree[2], values))

    def operand(self, tree, values):
        if tree[0] == "var":
            return values[tree[1]]
        if tree[0] == "const":
            return f"${tree[1]}"
        name = self.fresh()
        self.nodes[name] = self.build(tree, values)
        return name

    # Clock path back to a port: (root, inverted, enable nodes)
    def trace_clock(self, netlist, bit, owner):
        enables = []
        inverted = False
        for _ in range(256):
            driver = self.drivers.get(bit)
            if driver is None:
                raise Failure(f"{netlist.path}: clock of {owner} is undriven at {bit}")
            if driver[0] == "port":
                return driver[1], inverted, enables
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell, master, connected = self.instances[driver[1]]
            if cell.clock_gate:
                enable = self.net(connected.get("ENA"))
                test = self.net(connected.get("SE"))
                enables.append(self.gate("or", enable, test))
                bit = connected.get("CLK")
                continue
            inputs = [pin for pin in cell.inputs() if pin in connected]
            function = cell.functions.get(driver[2])
            if len(inputs) != 1 or function is None:
                raise Failure(f"{netlist.path}: clock of {owner} passes {master} {driver[1]}")
            if evaluate(function, {inputs[0]: 0}) == 1:
                inverted = not inverted
            bit = connected[inputs[0]]
        raise Failure(f"{netlist.path}: clock of {owner} does not reach a port")

    def add_register(self, netlist, instance, name, cell, connected):
        if name in self.registers:
            raise Failure(f"{netlist.path}: two registers named {name}")
        first, second, next_state, clocked_on = cell.flop
        clock_pins = [pin for pin in cell.inputs() if re.search(r"\b" + pin + r"\b", str(clocked_on))]
        clock_pin = clock_pins[0] if clock_pins else "CLK"
        data_pins = [pin for pin in cell.inputs() if pin != clock_pin]
        probe = {pin: 0 for pin in data_pins}
        low = evaluate(next_state, dict(probe, D=0))
        high = evaluate(next_state, dict(probe, D=1))
        if low == high:
            raise Failure(f"{cell.name}: next state does not follow D")
        state = f"q:{name}"
        self.inputs.add(state)
        # A register that stands in for another with the inverse at D holds the inverse of the register's value.
        held = self.gate("not", state) if name in self.inverted else state
        first_value = held if high == 1 else self.gate("not", held)
        second_value = self.gate("not", first_value)
        values = {pin: self.net(connected.get(pin)) for pin in data_pins}
        values[first] = first_value
        values[second] = second_value
        for pin in cell.outputs():
            if pin in connected:
                self.nodes[self.net(connected[pin])] = self.build(cell.functions[pin], values)
        captured = self.operand(next_state, values)
        if high == 0:
            captured = self.gate("not", captured)
        root, inverted, enables = self.trace_clock(netlist, connected.get(clock_pin), instance)
        if evaluate(clocked_on, {clock_pin: 1}) == 0:
            inverted = not inverted
        enable = "$1"
        for term in enables:
            enable = term if enable == "$1" else self.gate("and", enable, term)
        following = captured if enable == "$1" else self.gate(
            "or", self.gate("and", enable, captured), self.gate("and", self.gate("not", enable), held))
        if name in self.inverted:
            following = self.gate("not", following)
        self.outputs[f"n:{name}"] = following
        self.outputs[f"d:{name}"] = self.net(connected.get("D"))
        self.outputs[f"e:{name}"] = enable
        self.registers[name] = {"instance": instance, "root": root, "inverted": inverted,
                                "data": connected.get("D"), "gated": enable != "$1"}

    def add_macro(self, netlist, name, cell, connected):
        clocks = {}
        for pin in sorted(cell.clock_pins):
            if pin in connected:
                root, inverted, enables = self.trace_clock(netlist, connected[pin], name)
                enable = "$1"
                for term in enables:
                    enable = term if enable == "$1" else self.gate("and", enable, term)
                self.outputs[f"mc:{name}/{pin}"] = enable
                clocks[pin] = (root, inverted)
        for pin_bit, bit in connected.items():
            pin = pin_bit.split("[")[0]
            if pin in cell.clock_pins:
                continue
            if cell.directions.get(pin) == "output":
                self.inputs.add(f"m:{name}/{pin_bit}")
                self.nodes[self.net(bit)] = ("buf", f"m:{name}/{pin_bit}")
            else:
                self.outputs[f"mi:{name}/{pin_bit}"] = self.net(bit)
        self.macros[name] = clocks

    # Nodes in the fan-in of the given names, inputs first
    def order(self, roots):
        seen = set()
        order = []
        for root in roots:
            if root in seen:
                continue
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    order.append(name)
                    continue
                if name in seen:
                    continue
                seen.add(name)
                node = self.nodes.get(name)
                stack.append((name, True))
                if node is None:
                    continue
                for argument in node[1:]:
                    if isinstance(argument, str) and argument not in seen:
                        stack.append((argument, False))
        return order

    def simulate(self, values, width, full=False):
        mask = (1 << width) - 1
        result = {"$0": 0, "$1": mask}
        result.update(values)
        if self.ordered is None:
            self.ordered = self.order(list(self.outputs.values()))
        for name in self.ordered:
            if name not in result:
                result[name] = self.value(name, result, mask)
        if full:
            return result
        return {output: result[net] for output, net in self.outputs.items()}

    def value(self, name, result, mask):
        node = self.nodes.get(name)
        if node is None:
            if name in self.inputs:
                raise Failure(f"no value for input {name}")
            return 0
        kind = node[0]
        if kind == "buf":
            return result[node[1]]
        if kind == "not":
            return mask ^ result[node[1]]
        if kind == "and":
            return result[node[1]] & result[node[2]]
        if kind == "or":
            return result[node[1]] | result[node[2]]
        if kind == "xor":
            return result[node[1]] ^ result[node[2]]
        return mask if node[1] else 0

    # Outputs that change when some inputs take other values, evaluated over their fan-out only
    def changes(self, start, values, width):
        if getattr(self, "readers", None) is None:
            self.rank = {name: index for index, name in enumerate(self.ordered)}
            self.readers = defaultdict(list)
            for name in self.ordered:
                node = self.nodes.get(name)
                if node is not None and name not in self.inputs:
                    for argument in node[1:]:
                        if isinstance(argument, str):
                            self.readers[argument].append(name)
            self.output_names = defaultdict(list)
            for output, net in self.outputs.items():
                self.output_names[net].append(output)
        mask = (1 << width) - 1
        changed = dict(values)
        queue = []
        for name in values:
            for reader in self.readers.get(name, ()):
                heapq.heappush(queue, (self.rank[reader], reader))
        found = {}
        for name, value in values.items():
            for output in self.output_names.get(name, ()):
                found[output] = value
        seen = set()
        while queue:
            _, name = heapq.heappop(queue)
            if name in seen:
                continue
            seen.add(name)
            value = self.value(name, ChainMap(changed, start), mask)
            if value == start[name]:
                continue
            changed[name] = value
            for output in self.output_names.get(name, ()):
                found[output] = value
            for reader in self.readers.get(name, ()):
                heapq.heappush(queue, (self.rank[reader], reader))
        return found


def read_view(path, cells, holds, ignored, rename=None, inverted=()):
    return View(Netlist(path), cells, holds, ignored, rename, inverted)


def cells_for(paths, flow_home, cache):
    wanted = set()
    for path in paths:
        with open(path) as text:
            for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text.read(), re.M):
                wanted.add(match.group(1))
    wanted -= {"module", "input", "output", "wire", "assign", "inout"}
    stored = {}
    if os.path.exists(cache):
        with open(cache) as text:
            stored = json.load(text)
    if not wanted <= set(stored) | set(stored.get("$missing", [])):
        cells, missing = read_liberty(kit_libraries(flow_home), wanted | set(stored) - {"$missing"})
        stored = {name: cell_record(cell) for name, cell in cells.items()}
        stored["$missing"] = missing
        with open(cache, "w") as text:
            json.dump(stored, text)
    cells = {name: cell_from_record(record) for name, record in stored.items()
             if name != "$missing" and name in wanted}
    return cells


def cell_record(cell):
    return {"directions": cell.directions, "buses": cell.buses, "functions": cell.functions,
            "clock_pins": sorted(cell.clock_pins), "flop": cell.flop, "latch": cell.latch,
            "clock_gate": cell.clock_gate}


def tuples(tree):
    if isinstance(tree, list):
        return tuple(tuples(item) for item in tree)
    return tree


def cell_from_record(record):
    cell = Cell("")
    cell.directions = record["directions"]
    cell.buses = {pin: tuple(bits) for pin, bits in record["buses"].items()}
    cell.functions = {pin: tuples(tree) for pin, tree in record["functions"].items()}
    cell.clock_pins = set(record["clock_pins"])
    cell.flop = tuples(record["flop"]) if record["flop"] else None
    cell.latch = record["latch"]
    cell.clock_gate = record["clock_gate"]
    return cell


# REGISTER PAIRING
# Registers pair by name first. The rest pair by their next-state functions: unpaired registers of one clock
# start in one class, every member of a class gets the same random state, and classes split by the signature of
# their next state until they stop splitting. A class left with one register of each side is a pair. Classes of
# equal registers (bits of a shifted bus, say) stay whole, so within them the last part of the name decides, and
# the search runs again with the new pairs. The equivalence proof then checks every pair like any other.

def leaf(name):
    return name.rsplit(".", 1)[-1]


def patterns(generator, width):
    # Uniform bits, then blocks biased towards 0 and towards 1, so that wide AND and OR terms toggle too
    block = width // 4
    value = generator.getrandbits(block)
    value |= (generator.getrandbits(block) & generator.getrandbits(block) & generator.getrandbits(block)) << block
    value |= (generator.getrandbits(block) | generator.getrandbits(block) | generator.getrandbits(block)) << 2 * block
    choice = generator.getrandbits(1)
    rare = generator.getrandbits(block) & generator.getrandbits(block) & generator.getrandbits(block) & \
        generator.getrandbits(block)
    value |= (rare if choice else (~rare & ((1 << block) - 1))) << 3 * block
    return value


def pair_registers(base, new, given, width=256, seed=1, extra=lambda name: False):
    pairs = {}
    for name in new.registers:
        if name in base.registers:
            pairs[name] = name
    for base_name, new_name in given.items():
        if base_name not in base.registers or new_name not in new.registers:
            raise Failure(f"register map names {base_name} -> {new_name}, which is missing")
        pairs[new_name] = base_name
    by_name = len(pairs)
    generator = random.Random(seed)
    inputs = {}
    for name in sorted(base.inputs | new.inputs):
        if not name.startswith("q:") or extra(name[2:]):
            inputs[name] = patterns(generator, width)
    states = {}

    def clock_key(view, name):
        register = view.registers[name]
        return (register["root"], register["inverted"])

    for _ in range(16):
        for new_name in sorted(pairs):
            if new_name not in states:
                states[new_name] = patterns(generator, width)
        paired_base = set(pairs.values())
        loose_base = sorted(name for name in base.registers if name not in paired_base and not extra(name))
        loose_new = sorted(name for name in new.registers if name not in pairs)
        if not loose_base or not loose_new:
            break
        classes = {("base", name): clock_key(base, name) for name in loose_base}
        classes.update({("new", name): clock_key(new, name) for name in loose_new})
        for _ in range(32):
            class_values = {key: patterns(generator, width) for key in sorted(set(classes.values()), key=repr)}
            base_values = dict(inputs)
            new_values = dict(inputs)
            for new_name, base_name in pairs.items():
                new_values[f"q:{new_name}"] = states[new_name]
                base_values[f"q:{base_name}"] = states[new_name]
            for (side, name), key in classes.items():
                (base_values if side == "base" else new_values)[f"q:{name}"] = class_values[key]
            base_result = base.simulate(base_values, width)
            new_result = new.simulate(new_values, width)
            refined = {}
            for (side, name), key in classes.items():
                result = base_result if side == "base" else new_result
                refined[(side, name)] = (key, result[f"n:{name}"])
            labels = {}
            for key in sorted(set(refined.values()), key=repr):
                labels.setdefault(key, len(labels))
            stable = len(labels) == len(set(classes.values()))
            classes = {member: labels[key] for member, key in refined.items()}
            if stable:
                break
        members = defaultdict(lambda: {"base": [], "new": []})
        for (side, name), key in classes.items():
            members[key][side].append(name)
        found = 0
        for group in members.values():
            if len(group["base"]) == 1 and len(group["new"]) == 1:
                pairs[group["new"][0]] = group["base"][0]
                found += 1
                continue
            base_leaves = defaultdict(list)
            new_leaves = defaultdict(list)
            for name in group["base"]:
                base_leaves[leaf(name)].append(name)
            for name in group["new"]:
                new_leaves[leaf(name)].append(name)
            for key, names in new_leaves.items():
                if len(names) == 1 and len(base_leaves.get(key, [])) == 1:
                    pairs[names[0]] = base_leaves[key][0]
                    found += 1
        if not found:
            found = pair_by_readers(base, new, pairs, states, inputs, members, width, generator)
        if not found:
            break
    paired_base = set(pairs.values())
    loose_base = sorted(name for name in base.registers if name not in paired_base)
    loose_new = sorted(name for name in new.registers if name not in pairs)
    return pairs, loose_base, loose_new, len(pairs) - by_name


# A register of a symmetric class (a ring, say) is told from the others by what its readers see: each member in
# turn gets a value of its own, and the paired points that change form its signature.
def pair_by_readers(base, new, pairs, states, inputs, members, width, generator):
    base_values = dict(inputs)
    new_values = dict(inputs)
    for new_name, base_name in pairs.items():
        new_values[f"q:{new_name}"] = states[new_name]
        base_values[f"q:{base_name}"] = states[new_name]
    groups = [group for group in members.values() if len(group["base"]) == len(group["new"]) > 1]
    if not groups or sum(len(group["base"]) for group in groups) > 256:
        return 0
    for group in members.values():
        common = patterns(generator, width)
        for name in group["base"]:
            base_values[f"q:{name}"] = common
        for name in group["new"]:
            new_values[f"q:{name}"] = common
    reverse = {base_name: new_name for new_name, base_name in pairs.items()}

    def point(output, names):
        kind, _, name = output.partition(":")
        if kind == "n":
            name = names.get(name)
            return None if name is None else (kind, name)
        return (kind, name) if kind in ("o", "mi", "mc") else None

    new_names = {name: name for name in pairs}
    base_start = base.simulate(base_values, width, full=True)
    new_start = new.simulate(new_values, width, full=True)
    found = 0
    for group in groups:
        own = patterns(generator, width)
        signatures = {"base": defaultdict(list), "new": defaultdict(list)}
        for side, view, start, names in (("base", base, base_start, reverse), ("new", new, new_start, new_names)):
            for name in group[side]:
                outputs = view.changes(start, {f"q:{name}": own}, width)
                changed = tuple(sorted((point(output, names), value) for output, value in outputs.items()
                                       if point(output, names) is not None))
                if changed:
                    signatures[side][changed].append(name)
        for signature, names in signatures["new"].items():
            if len(names) == 1 and len(signatures["base"].get(signature, [])) == 1:
                pairs[names[0]] = signatures["base"][signature][0]
                found += 1
    return found


# BLIF AND ABC

def blif_node(lines, name, node):
    kind = node[0]
    if kind == "const":
        lines.append(f".names {name}" + ("\n1" if node[1] else ""))
    elif kind == "buf":
        lines.append(f".names {node[1]} {name}\n1 1")
    elif kind == "not":
        lines.append(f".names {node[1]} {name}\n0 1")
    elif kind == "and":
        lines.append(f".names {node[1]} {node[2]} {name}\n11 1")
    elif kind == "or":
        lines.append(f".names {node[1]} {node[2]} {name}\n1- 1\n-1 1")
    else:
        lines.append(f".names {node[1]} {node[2]} {name}\n10 1\n01 1")


def blif_name(text):
    return re.sub(r"[\s#=\\]", "_", text)


def write_miter(path, base, new, compared, base_rename):
    # Base nets get the prefix a| and new nets b|; inputs are shared by name.
    lines = [".model miter"]
    renamed = {}
    for name in base.inputs:
        renamed[name] = base_rename.get(name, name)
    inputs = sorted(set(renamed.values()) | new.inputs)
    lines.append(".inputs " + " ".join(blif_name(name) for name in inputs))
    lines.append(".outputs " + " ".join(f"x{index}" for index in range(len(compared))))
    lines.append(".names $0\n.names $1\n1")

    def emit(view, prefix, roots, mapping):
        def local(name):
            if name in ("$0", "$1"):
                return name
            if name in view.inputs:
                return blif_name(mapping.get(name, name))
            return blif_name(prefix + name)
        for name in view.order(roots):
            if name in view.inputs or name in ("$0", "$1"):
                continue
            node = view.nodes.get(name)
            if node is None:
                node = ("const", 0)
            arguments = [local(argument) if isinstance(argument, str) else argument for argument in node[1:]]
            blif_node(lines, local(name), (node[0],) + tuple(arguments))
        return local

    base_local = emit(base, "a|", [base.outputs[base_name] for base_name, _ in compared], renamed)
    new_local = emit(new, "b|", [new.outputs[new_name] for _, new_name in compared], {})
    for index, (base_name, new_name) in enumerate(compared):
        pair = f"{base_local(base.outputs[base_name])} {new_local(new.outputs[new_name])}"
        lines.append(f".names {pair} x{index}\n10 1\n01 1")
    lines.append(".end")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def run_abc(script, folder, log_name, capped):
    command = ([capped] if capped else []) + ["yosys-abc", "-f", script]
    with open(os.path.join(folder, log_name), "w") as log:
        finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    with open(os.path.join(folder, log_name)) as log:
        text = log.read()
    if finished.returncode != 0 or "Error" in text or "error:" in text.lower():
        tail = "\n".join(text.splitlines()[-15:])
        raise Failure(f"ABC failed ({os.path.join(folder, log_name)}):\n{tail}")
    return text


def constant_outputs(path, count):
    # Outputs that ABC wrote as constant 0 after sweeping the miter
    with open(path) as text:
        source = text.read().replace("\\\n", " ")
    drivers = {}
    blocks = re.split(r"\n(?=\.)", source)
    for block in blocks:
        lines = block.strip().split("\n")
        head = lines[0].split()
        if head and head[0] == ".names":
            drivers[head[-1]] = (head[1:-1], [line.strip() for line in lines[1:] if line.strip()])
    zero = set()
    for index in range(count):
        name = f"x{index}"
        seen = set()
        while name in drivers and name not in seen:
            seen.add(name)
            fanins, cover = drivers[name]
            if not fanins:
                if not cover or cover == ["0"]:
                    zero.add(index)
                break
            if len(fanins) == 1 and cover == ["1 1"]:
                name = fanins[0]
                continue
            break
    return zero


# Each compared pair is equal, different or undecided. ABC sweeps the miter first, and every output that the
# sweep leaves is a SAT problem of its own.
def prove(base, new, compared, folder, capped, base_rename, conflicts=200000):
    os.makedirs(folder, exist_ok=True)
    write_miter(os.path.join(folder, "miter.blif"), base, new, compared, base_rename)
    with open(os.path.join(folder, "sweep.abc"), "w") as script:
        script.write("read_blif miter.blif\nstrash\nprint_stats\nfraig -C 1000\nprint_stats\nwrite_blif swept.blif\n")
    run_abc("sweep.abc", folder, "sweep.log", capped)
    zero = constant_outputs(os.path.join(folder, "swept.blif"), len(compared))
    verdict = {index: "equal" for index in zero}
    remaining = [index for index in range(len(compared)) if index not in zero]
    if remaining:
        lines = []
        for index in remaining:
            lines += ["read_blif swept.blif", "strash", f"cone -O {index}", f"sat -C {conflicts}"]
        with open(os.path.join(folder, "cones.abc"), "w") as script:
            script.write("\n".join(lines) + "\n")
        text = run_abc("cones.abc", folder, "cones.log", capped)
        answers = re.findall(r"(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", text)
        if len(answers) != len(remaining):
            raise Failure(f"ABC gave {len(answers)} answers for {len(remaining)} outputs ({folder}/cones.log)")
        for index, answer in zip(remaining, answers):
            verdict[index] = {"UNSATISFIABLE": "equal", "SATISFIABLE": "different"}.get(answer, "undecided")
    return verdict


# SHARED SETUP

def load_views(arguments, base_path, new_path, rename=None, inverted=()):
    cache = os.path.join(arguments.out, "cells.json")
    os.makedirs(arguments.out, exist_ok=True)
    cells = cells_for([base_path, new_path], arguments.flow_home, cache)
    holds = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        holds[port] = int(value)
    base = read_view(base_path, cells, holds, arguments.ignore_output, rename, inverted)
    new = read_view(new_path, cells, holds, arguments.ignore_output)
    return base, new


def compare(base, new, pairs, kinds, folder, capped):
    # A base register without partner reads as an input of its own, never as a new register of the same name.
    base_rename = {name: "base|" + name for name in base.inputs if name.startswith("q:")}
    base_rename.update({f"q:{base_name}": f"q:{new_name}" for new_name, base_name in pairs.items()})
    compared = []
    for output in sorted(new.outputs):
        kind, _, name = output.partition(":")
        if kind not in kinds:
            continue
        if kind in ("n", "d", "e"):
            if name not in pairs:
                continue
            base_output = f"{kind}:{pairs[name]}"
        else:
            base_output = output
        if base_output in base.outputs:
            compared.append((base_output, output))
    verdict = prove(base, new, compared, folder, capped, base_rename)
    return compared, verdict


def clock_mismatches(base, new, pairs):
    found = []
    for new_name, base_name in pairs.items():
        ours = new.registers[new_name]
        theirs = base.registers[base_name]
        if (ours["root"], ours["inverted"]) != (theirs["root"], theirs["inverted"]):
            found.append(f"{new_name}: clock {theirs['root']} in the base, {ours['root']} in the new netlist")
    for name, clocks in new.macros.items():
        if base.macros.get(name) != clocks:
            found.append(f"macro {name}: clocks differ")
    return found


# CHANGED CONES

def command_cones(arguments):
    folder = os.path.join(arguments.out, "cones")
    os.makedirs(folder, exist_ok=True)
    base, new = load_views(arguments, arguments.base_netlist, arguments.new_netlist)
    pairs, loose_base, loose_new, matched = pair_registers(base, new, {})
    compared, verdict = compare(base, new, pairs, ("n", "d", "e", "o", "mi", "mc"), folder, arguments.capped)

    results = {new_output: verdict[index] for index, (_, new_output) in enumerate(compared)}
    undecided = sorted(output for output, answer in results.items() if answer == "undecided")
    if undecided:
        raise Failure(f"undecided points: {', '.join(undecided[:10])}")
    mismatches = clock_mismatches(base, new, pairs)
    if mismatches:
        raise Failure("clock changes cannot be made with spares: " + "; ".join(mismatches[:10]))

    changed = sorted(name for name in pairs if results.get(f"n:{name}") == "different")
    enable_changed = sorted(name for name in changed if results.get(f"e:{name}") == "different")
    if enable_changed:
        raise Failure(f"clock gate enables changed: {', '.join(enable_changed[:10])}")
    reusable = sorted(name for name in pairs if results.get(f"n:{name}") == "equal"
                      and results.get(f"d:{name}") == "equal" and new.registers[name]["data"] not in (None, "$0", "$1"))
    other = sorted(output for output, answer in results.items()
                   if answer == "different" and output.split(":")[0] in ("o", "mi", "mc"))
    if any(output.startswith("mc:") for output in other):
        raise Failure(f"macro clock enables changed: {other}")

    cones = {
        "base_netlist": arguments.base_netlist,
        "new_netlist": arguments.new_netlist,
        "registers": {"base": len(base.registers), "new": len(new.registers), "by_name": len(pairs) - matched,
                      "by_function": matched},
        "new_registers": [{"name": name, "root": new.registers[name]["root"]} for name in loose_new],
        "unpaired_base_registers": loose_base,
        "changed_registers": [{"name": name, "instance": base.registers[pairs[name]]["instance"]} for name in changed],
        "changed_pins": other,
        "reusable_data": {name: base.registers[pairs[name]]["instance"] for name in reusable},
        "register_instances": {name: base.registers[base_name]["instance"] for name, base_name in pairs.items()},
        "pairs": pairs,
        "compared": len(compared),
        "notes": base.notes + new.notes,
    }
    with open(os.path.join(folder, "cones.json"), "w") as text:
        json.dump(cones, text, indent=1)
    lines = [f"registers: {len(base.registers)} in the base, {len(new.registers)} in the new netlist",
             f"paired by name {len(pairs) - matched}, by function {matched}",
             f"points compared: {len(compared)}",
             f"new registers: {', '.join(loose_new) or 'none'}",
             f"base registers without partner: {len(loose_base)}",
             f"registers with changed next state: {', '.join(changed) or 'none'}",
             f"changed output or macro pins: {', '.join(other) or 'none'}"]
    with open(os.path.join(folder, "cones.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# MAPPING ONTO SPARES

TEMPLATE = re.compile(r"\n  (lu_table_template|power_lut_template) \((\w+)\) \{.*?\n  \}", re.S)


def spare_library(flow_home, flavour, path):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    header = None
    templates = {}
    bodies = []
    wanted = {f"{name}_ASAP7_75t_{flavour}" for name in SPARE_TYPES}
    for group in ("INVBUF", "SIMPLE", "AO", "OA"):
        found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_2*"))
        if len(found) != 1:
            raise Failure(f"no {group} library for flavour {flavour}")
        with open_text(found[0]) as text:
            source = text.read()
        start = source.find("\n  cell (")
        if header is None:
            header = source[:start]
        for match in TEMPLATE.finditer(source[:start]):
            templates.setdefault(match.group(2), match.group(0))
        for match in re.finditer(r"\n  cell \((\w+)\) \{.*?\n  \}", source[start:], re.S):
            if match.group(1) in wanted:
                bodies.append(match.group(0))
                wanted.discard(match.group(1))
    if wanted:
        raise Failure(f"spare cells not found in the kit: {', '.join(sorted(wanted))}")
    header = TEMPLATE.sub("", header)
    with open(path, "w") as text:
        text.write(header + "".join(templates.values()) + "".join(bodies) + "\n}\n")


def read_survey(path):
    spares, flops, macros, ports = [], {}, {}, {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spare":
                spares.append({"name": fields[1], "master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                               "free": fields[5] == "1", "root": fields[6]})
            elif fields[0] == "flop":
                flops[fields[1]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "macro":
                macros[fields[1]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "port":
                ports[fields[1]] = (float(fields[3]), float(fields[4]))
            else:
                raise Failure(f"{path}: unread line {line.strip()}")
    return spares, flops, macros, ports


def read_slacks(path):
    slacks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure(f"{path}:{number}: unread line {line.strip()}")
            try:
                slacks[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                raise Failure(f"{path}:{number}: slack {fields[2]} is no number")
    if not slacks:
        raise Failure(f"{path} gives no slack")
    return slacks


def spare_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def cluster_of(name):
    match = re.match(r"^spare_(.+)_[a-z0-9]+_\d+$", name)
    if not match:
        raise Failure(f"spare {name} has no cluster in its name")
    return match.group(1)


def run_openroad(arguments, environment, log):
    command = ([arguments.capped] if arguments.capped else []) + [
        "openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", "flow/patch_connect.tcl"]
    with open(log, "w") as output:
        finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=dict(os.environ, **environment))
    if finished.returncode != 0:
        with open(log) as output:
            tail = "\n".join(output.read().splitlines()[-15:])
        raise Failure(f"OpenROAD failed ({log}):\n{tail}")


# RESUBSTITUTION
# Synthesis may build a new register's next state from the same terms as an unchanged register's data net without
# that net in its cone: done_unmasked = !rst & X & !mask_next beside done_pending's data = !rst & X. The patch
# would then tap the sources of X again, and load nets that had no slack to spare. A new register's next state
# that is an AND of terms and implies such a data net is rewritten as the AND of the data net and the terms that
# the net does not imply. Terms are matched by random simulation; the equivalence proof of the patched netlist
# judges the result.
def and_terms(view, name, positive, terms, depth=0):
    node = view.nodes.get(name)
    if node is not None and depth < 24:
        kind = node[0]
        if kind in ("buf", "not") and isinstance(node[1], str):
            and_terms(view, node[1], positive == (kind == "buf"), terms, depth + 1)
            return terms
        if (kind == "and" and positive) or (kind == "or" and not positive):
            for argument in node[1:]:
                and_terms(view, argument, positive, terms, depth + 1)
            return terms
    if (name, positive) not in terms:
        terms.append((name, positive))
    return terms


def resubstitute(new, targets, reusable, width=2048, seed=1):
    wanted = [target for target in sorted(targets) if target.startswith("N:")]
    if not wanted:
        return []
    generator = random.Random(seed)
    mask = (1 << width) - 1
    values = {name: patterns(generator, width) for name in sorted(new.inputs)}
    result = new.simulate(values, width, full=True)

    def signature(name, positive):
        return result[name] if positive else mask ^ result[name]

    lines = []
    for target in wanted:
        root = targets[target]
        whole = new.order([root])
        terms = and_terms(new, root, True, [])
        if len(terms) < 2 or root not in result:
            continue
        value = result[root]
        best = None
        for name in sorted({name[2:] for name in whole if name.startswith("q:")} & set(reusable)):
            data = new.net(new.registers[name]["data"])
            if data not in result or value & ~result[data] & mask:
                continue
            kept = [(term, positive) for term, positive in terms if result[data] & ~signature(term, positive) & mask]
            rebuilt = result[data]
            for term, positive in kept:
                rebuilt &= signature(term, positive)
            if rebuilt != value:
                continue
            cost = len(new.order([term for term, _ in kept]))
            if cost < len(whole) and (best is None or cost < best[0]):
                best = (cost, name, data, kept)
        if best is None:
            continue
        cost, name, data, kept = best
        node = data
        for term, positive in kept:
            node = new.gate("and", node, term if positive else new.gate("not", term))
        targets[target] = node
        lines.append(f"{target[2:]}: next state rewritten as the data net of {name} and {len(kept)} more terms "
                     f"({cost} nodes in their cones, {len(whole)} before)")
    return lines


def command_map(arguments):
    folder = os.path.join(arguments.out, "map")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(arguments.out, "cones", "cones.json")) as text:
        cones = json.load(text)
    if cones["changed_pins"]:
        raise Failure(f"changed output or macro pins are not patched: {', '.join(cones['changed_pins'][:10])}")

    # Survey of the base database
    run_openroad(arguments, {"PATCH_MODE": "survey", "PATCH_BASE_DB": arguments.base_db, "PATCH_RESULT": folder,
                             "PATCH_BASE_SPEF": arguments.base_spef or ""},
                 os.path.join(folder, "survey.log"))
    spares, flops, macros, ports = read_survey(os.path.join(folder, "survey.tsv"))
    slacks = read_slacks(os.path.join(folder, "slack.tsv")) if arguments.base_spef else {}
    if not spares:
        raise Failure(f"{arguments.base_db} holds no spare cells")
    avoided = [spare for spare in spares if any(fnmatch.fnmatchcase(spare["name"], pattern)
                                                for pattern in arguments.avoid)]
    for spare in avoided:
        spare["free"] = False
    if avoided:
        print(f"{len(avoided)} spares left out: {', '.join(arguments.avoid)}")
    flavours = {spare["master"].rsplit("_", 1)[1] for spare in spares}
    if len(flavours) != 1:
        raise Failure(f"spares of several flavours: {sorted(flavours)}")
    flavour = flavours.pop()

    cells = cells_for([cones["new_netlist"]], arguments.flow_home, os.path.join(arguments.out, "cells.json"))
    holds = dict(hold.split("=") for hold in arguments.hold)
    new = read_view(cones["new_netlist"], cells, {port: int(value) for port, value in holds.items()},
                    arguments.ignore_output)
    instances = cones["register_instances"]
    new_registers = {entry["name"]: entry["root"] for entry in cones["new_registers"]}
    for name, instance in instances.items():
        if instance not in flops:
            raise Failure(f"register {name} ({instance}) is not a flip-flop of the base database")

    targets = {}
    sinks = {}
    for entry in cones["changed_registers"]:
        targets[f"D:{entry['name']}"] = new.net(new.registers[entry["name"]]["data"])
        sinks[f"D:{entry['name']}"] = flops[instances[entry["name"]]]
    for name in new_registers:
        targets[f"N:{name}"] = new.outputs[f"n:{name}"]
    if not targets:
        raise Failure("no changed register: nothing to patch")

    def source_position(cut):
        kind, _, rest = cut.partition(":")
        if kind == "q" and rest in instances:
            return flops[instances[rest]]
        if kind == "i":
            return ports.get(rest)
        if kind == "m":
            return macros.get(rest.partition("/")[0])
        return None

    reusable = {new.net(new.registers[name]["data"]): name for name in cones["reusable_data"]}
    for line in resubstitute(new, targets, cones["reusable_data"]):
        print(line)

    def traverse(root, sink):
        # The data net of an unchanged register is taken as it is when that register sits near the sink.
        nodes, cuts = [], {}
        seen = set()
        stack = [root]
        while stack:
            name = stack.pop()
            if name in seen or name in ("$0", "$1"):
                continue
            seen.add(name)
            if name in new.inputs:
                cuts[name] = name
                continue
            if name in reusable and name != root and sink is not None and \
                    distance(flops[instances[reusable[name]]], sink) <= arguments.reuse_radius:
                cuts[name] = f"data:{reusable[name]}"
                continue
            node = new.nodes.get(name)
            if node is None:
                raise Failure(f"cone reaches {name}, which nothing drives")
            nodes.append(name)
            stack.extend(argument for argument in node[1:] if isinstance(argument, str))
        return nodes, cuts

    # Spare flip-flops for new registers, nearest to the sources of their cones and to their readers
    raw = {target: traverse(root, None)[1] for target, root in targets.items()}
    chosen_flops = {}
    free = defaultdict(list)
    for spare in spares:
        if spare["free"]:
            free[spare_type(spare["master"])].append(spare)
    for name, root in sorted(new_registers.items()):
        ends = [source_position(cut) for cut in raw[f"N:{name}"]]
        ends += [sinks[target] for target, cuts in raw.items() if f"q:{name}" in cuts and target in sinks]
        ends = [point for point in ends if point is not None]
        if not ends:
            raise Failure(f"new register {name} has no placed source or reader")
        anchor = centre(ends)
        candidates = [spare for spare in free["SDFHx1"] if spare["root"] == root]
        if not candidates:
            raise Failure(f"no free spare flip-flop on {root} for {name}")
        best = min(candidates, key=lambda spare: (distance((spare["x"], spare["y"]), anchor), spare["name"]))
        free["SDFHx1"].remove(best)
        chosen_flops[name] = best
        sinks[f"N:{name}"] = (best["x"], best["y"])

    cut = {}
    cone_nodes = []
    listed = set()
    for target, root in sorted(targets.items()):
        nodes, cuts = traverse(root, sinks[target])
        cut.update(cuts)
        for name in nodes:
            if name not in listed:
                listed.add(name)
                cone_nodes.append(name)
    for name in cut:
        kind, _, rest = name.partition(":")
        if kind == "q" and rest not in instances and rest not in new_registers:
            raise Failure(f"cone reads register {rest}, which neither the base nor the patch holds")
        if kind == "l":
            raise Failure(f"cone reads latch output {rest}")

    # Register copies
    # A target whose new data is the value of a new register, or its inverse, is wired straight to that register's
    # QN (a synchronizer's first stage, say). The register takes whichever function at D puts that value on QN.
    copies = {}
    inverse = {}
    for target, root in sorted(targets.items()):
        literal = register_literal(new, root)
        if literal is None or literal[0] not in new_registers:
            continue
        register, negated = literal
        wanted = not negated
        if inverse.get(register, wanted) != wanted:
            raise Failure(f"{register} feeds register copies of both polarities, so one of them needs a gate")
        inverse[register] = wanted
        copies[target] = register
        # A new register that copies another takes the function at D, so its D stays a wire.
        if target.startswith("N:"):
            if inverse.get(target[2:], False):
                raise Failure(f"{target[2:]} copies {register} and must also hold its own inverse")
            inverse[target[2:]] = False
    fixed = set(inverse)

    # Changed registers by difference
    deltas = delta_cones(arguments, cones, new, {target: root for target, root in targets.items()
                                                 if target not in copies}, folder, flavour)
    spare_library(arguments.flow_home, flavour, os.path.join(folder, "spares.lib"))

    # Cone as BLIF. A register is read through its QN, which holds the inverse of its value unless its D takes
    # the inverse of its next state.
    def write_cones(stem):
        lines = [".model cones"]
        cone_inputs = {}
        for name, label in sorted(cut.items()):
            kind, _, rest = name.partition(":")
            if label.startswith("data:"):
                cone_inputs[label] = name
            elif kind == "q":
                cone_inputs[f"qn:{rest}"] = name
            else:
                cone_inputs[name] = name
        for target, delta in deltas.items():
            for name in delta.inputs:
                kind, _, rest = name.partition(":")
                if kind == "q":
                    cone_inputs[f"qn:{rest}"] = name
                elif kind != "old":
                    cone_inputs[name] = name
            cone_inputs[f"old:{target[2:]}"] = f"old:{target[2:]}"
        for register in copies.values():
            cone_inputs[f"qn:{register}"] = f"q:{register}"
        lines.append(".inputs " + " ".join(blif_name(name) for name in sorted(cone_inputs)))
        # Register copies stay out of the mapping, which would buffer them.
        mapped = sorted(target for target in targets if target not in copies)
        output_names = {target: f"target{index}" for index, target in enumerate(mapped)}
        delta_lines = {target: delta.lines(output_names[target]) for target, delta in deltas.items()}
        lines.append(".outputs " + " ".join(output_names[target] for target in mapped))
        lines.append(".names $0\n.names $1\n1")

        def local(name):
            if name in ("$0", "$1"):
                return name
            label = cut.get(name)
            if label is not None:
                return blif_name(label if label.startswith("data:") else name)
            return blif_name("c|" + name)

        for label, name in sorted(cone_inputs.items()):
            if label.startswith("qn:"):
                same = inverse.get(label[3:], False)
                lines.append(f".names {blif_name(label)} {blif_name(name)}\n{'1' if same else '0'} 1")
        skipped = set()
        for target in deltas:
            skipped |= set(new.order([targets[target]]))
        for target in targets:
            if target not in deltas:
                skipped -= set(new.order([targets[target]]))
        for name in cone_nodes:
            if name in skipped:
                continue
            node = new.nodes[name]
            arguments_local = [local(argument) if isinstance(argument, str) else argument for argument in node[1:]]
            blif_node(lines, local(name), (node[0],) + tuple(arguments_local))
        for target in mapped:
            if target in deltas:
                lines += delta_lines[target]
            elif target[2:] in inverse and inverse[target[2:]]:
                lines.append(f".names {local(targets[target])} {output_names[target]}\n0 1")
            else:
                lines.append(f".names {local(targets[target])} {output_names[target]}\n1 1")
        lines.append(".end")
        with open(os.path.join(folder, f"{stem}.blif"), "w") as text:
            text.write("\n".join(lines) + "\n")
        with open(os.path.join(folder, f"{stem}.abc"), "w") as script:
            script.write(f"read_lib -w spares.lib\nread_blif {stem}.blif\nstrash\nprint_stats\n"
                         f"dch\nmap -a\ntopo\nprint_stats\nwrite_blif {stem}_mapped.blif\n")
        run_abc(f"{stem}.abc", folder, f"{stem}.log", arguments.capped)
        gates, aliases, constants = read_mapped(os.path.join(folder, f"{stem}_mapped.blif"))
        return gates, aliases, constants, cone_inputs, output_names

    # Polarity of the other new registers, one at a time, kept where the inverse at D saves a gate
    for name in sorted(new_registers):
        inverse.setdefault(name, False)
    best = len(write_cones("polarity")[0])
    for name in sorted(set(new_registers) - fixed):
        inverse[name] = True
        count = len(write_cones("polarity")[0])
        if count < best:
            print(f"{name}: the inverse at D saves {best - count} gates")
            best = count
        else:
            inverse[name] = False

    # Mapping
    gates, aliases, constants, cone_inputs, output_names = write_cones("cones")
    for name, spare in chosen_flops.items():
        spare["inverse"] = inverse[name]

    summary = place_gates(gates, aliases, constants, cone_inputs, output_names, sinks, chosen_flops, free,
                          instances, cones, flops, macros, ports, folder, flavour, copies, slacks, arguments.tap_slack)
    print(summary)


class Delta:
    def __init__(self, register, prefix, inputs, body):
        self.register = register
        self.prefix = prefix
        self.inputs = inputs
        self.body = body

    def lines(self, output):
        return self.body + [f".names old:{self.register} {self.prefix}delta {output}\n10 1\n01 1"]


# A changed register whose new data differs from its old data by a small function takes the old data net
# (left on the old logic) through an XOR with that difference, when that costs fewer spares than its whole cone.
def delta_cones(arguments, cones, new, targets, folder, flavour):
    changed = [target for target in sorted(targets) if target.startswith("D:")]
    if not changed:
        return {}
    cells = cells_for([cones["base_netlist"]], arguments.flow_home, os.path.join(arguments.out, "cells.json"))
    holds = {port: int(value) for port, value in (hold.split("=") for hold in arguments.hold)}
    base = read_view(cones["base_netlist"], cells, holds, arguments.ignore_output)
    rename = {f"q:{base_name}": f"q:{new_name}" for new_name, base_name in cones["pairs"].items()}
    spare_library(arguments.flow_home, flavour, os.path.join(folder, "spares.lib"))
    chosen = {}
    for target in changed:
        register = target[2:]
        base_name = cones["pairs"][register]
        old_root = base.outputs[f"d:{base_name}"]
        new_root = targets[target]
        lines = [".model delta"]
        inputs = set()
        body = []
        unpaired = False
        for view, root, prefix, mapping in ((base, old_root, "o|", rename), (new, new_root, "n|", {})):
            for name in view.order([root]):
                if name in view.inputs:
                    label = mapping.get(name, name)
                    unpaired |= view is base and name.startswith("q:") and name not in rename
                    inputs.add(label)
                    continue
                if name in ("$0", "$1"):
                    continue
                node = view.nodes.get(name, ("const", 0))
                arguments_local = [argument if not isinstance(argument, str) or argument in ("$0", "$1") else
                                   blif_name(mapping.get(argument, argument)) if argument in view.inputs else
                                   blif_name(prefix + argument) for argument in node[1:]]
                blif_node(body, blif_name(prefix + name), (node[0],) + tuple(arguments_local))
        if unpaired or any(name.startswith("l:") for name in inputs):
            continue
        lines.append(".inputs " + " ".join(blif_name(name) for name in sorted(inputs)))
        lines.append(".outputs delta direct")
        lines.append(".names $0\n.names $1\n1")
        lines += body
        lines.append(f".names {blif_name('o|' + old_root)} {blif_name('n|' + new_root)} delta\n10 1\n01 1")
        lines.append(f".names {blif_name('n|' + new_root)} direct\n1 1")
        lines.append(".end")
        stem = blif_name(register).replace("[", "_").replace("]", "").replace("|", "_")
        with open(os.path.join(folder, f"delta_{stem}.blif"), "w") as text:
            text.write("\n".join(lines) + "\n")
        with open(os.path.join(folder, f"delta_{stem}.abc"), "w") as script:
            # Collapsing to BDDs finds the small difference of two large multiplexers, but only on a small support.
            collapse = "collapse\nstrash\n" if len(inputs) <= 48 else ""
            script.write(f"read_lib -w spares.lib\nread_blif delta_{stem}.blif\nstrash\ncone -O 0\nfraig\n{collapse}"
                         f"dch\nwrite_blif delta_{stem}_logic.blif\nmap -a\nprint_stats\n"
                         f"read_blif delta_{stem}.blif\nstrash\ncone -O 1\ndch\nmap -a\nprint_stats\n")
        text = run_abc(f"delta_{stem}.abc", folder, f"delta_{stem}.log", arguments.capped)
        sizes = [int(size) for size in re.findall(r"nd =\s*(\d+)", text)]
        if len(sizes) != 2:
            raise Failure(f"no mapped sizes in {folder}/delta_{stem}.log")
        if sizes[0] + 1 >= sizes[1]:
            continue
        prefix = f"d{len(chosen)}|"
        logic = read_logic(os.path.join(folder, f"delta_{stem}_logic.blif"), prefix, inputs)
        chosen[target] = Delta(blif_name(register), prefix, sorted(inputs), logic)
        print(f"{register}: difference maps to {sizes[0]} gates and an XOR, the whole cone to {sizes[1]}")
    return chosen


def register_literal(view, root):
    # (register, negated) when a net is a register's value through buffers and inverters only
    negated = False
    name = root
    for _ in range(64):
        if name in view.inputs:
            return (name[2:], negated) if name.startswith("q:") else None
        node = view.nodes.get(name)
        if node is None or node[0] not in ("buf", "not"):
            return None
        negated ^= node[0] == "not"
        name = node[1]
    return None


def read_logic(path, prefix, inputs):
    # The difference's logic from ABC, with its own nodes renamed and the shared inputs kept
    with open(path) as text:
        source = text.read().replace("\\\n", " ")
    keep = {blif_name(name) for name in inputs} | {"$0", "$1"}
    lines = []
    for block in re.split(r"\n(?=\.)", source):
        rows = [row.strip() for row in block.strip().split("\n") if row.strip() and not row.startswith("#")]
        if not rows or not rows[0].startswith(".names"):
            continue
        names = rows[0].split()[1:]
        if names[-1] == "direct":
            continue
        names = [name if name in keep else prefix + name for name in names]
        lines.append(" ".join([".names"] + names) + ("\n" + "\n".join(rows[1:]) if rows[1:] else ""))
    return lines


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def read_mapped(path):
    gates, aliases, constants = [], {}, {}
    with open(path) as text:
        source = text.read().replace("\\\n", " ")
    source = "\n".join(line for line in source.split("\n") if not line.startswith("#"))
    for block in re.split(r"\n(?=\.)", source):
        lines = [line.strip() for line in block.strip().split("\n") if line.strip()]
        if not lines:
            continue
        head = lines[0].split()
        if head[0] == ".gate":
            pins = dict(item.split("=") for item in head[2:])
            gates.append((head[1], pins))
        elif head[0] == ".names":
            if len(head) == 2:
                constants[head[1]] = 1 if lines[1:] == ["1"] else 0
            elif len(head) == 3 and lines[1:] == ["1 1"]:
                aliases[head[2]] = head[1]
            else:
                raise Failure(f"{path}: logic left unmapped: {lines[0]}")
        elif head[0] not in (".model", ".inputs", ".outputs", ".end", ".default_input_arrival",
                             ".default_output_required", ".default_input_drive", ".default_output_load"):
            raise Failure(f"{path}: unread line {lines[0]}")
    return gates, aliases, constants


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def place_gates(gates, aliases, constants, cone_inputs, output_names, sinks, chosen_flops, free,
                instances, cones, flops, macros, ports, folder, flavour, copies, slacks, tap_slack):
    # Where each cone input comes from
    reference = {}
    position = {}
    tight = {}
    for label in cone_inputs:
        kind, _, rest = label.partition(":")
        local = blif_name(label)
        if kind == "qn":
            instance = chosen_flops[rest]["name"] if rest in chosen_flops else instances[rest]
            reference[local] = ("pin", instance, "QN")
            position[local] = (chosen_flops[rest]["x"], chosen_flops[rest]["y"]) if rest in chosen_flops \
                else flops[instance]
        elif kind == "data":
            instance = cones["reusable_data"][rest]
            reference[local] = ("pin", instance, "D")
            position[local] = flops[instance]
        elif kind == "old":
            instance = instances[rest]
            reference[local] = ("pin", instance, "D")
            position[local] = flops[instance]
        elif kind == "i":
            reference[local] = ("port", rest)
            position[local] = ports[rest]
        elif kind == "m":
            instance, _, pin = rest.partition("/")
            reference[local] = ("pin", instance, pin)
            position[local] = macros[instance]
        else:
            raise Failure(f"cone input {label} cannot be found in the database")
        if reference[local][0] == "pin" and slacks:
            slack = slacks.get(reference[local][1:])
            if slack is None and reference[local][1] in flops:
                raise Failure(f"no setup slack for {'/'.join(reference[local][1:])}")
            if slack is not None and slack < tap_slack:
                tight[local] = slack

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    # Sinks that each gate output reaches
    readers = defaultdict(list)
    for index, (master, pins) in enumerate(gates):
        for pin, net in pins.items():
            if pin != "Y":
                readers[resolve(net)].append(index)
    reaches = defaultdict(set)
    for target, name in output_names.items():
        reaches[resolve(name)].add(target)
    for index in reversed(range(len(gates))):
        output = resolve(gates[index][1]["Y"])
        for pin, net in gates[index][1].items():
            if pin != "Y":
                reaches[resolve(net)] |= reaches[output]

    # Gates from the inputs on, each to the nearest free spare of its type
    connections = []
    used = []
    near_tight = []
    for master, pins in gates:
        cell_type = spare_type(master)
        output = resolve(pins["Y"])
        ends = [position[resolve(net)] for pin, net in pins.items() if pin != "Y" and resolve(net) in position]
        ends += [sinks[target] for target in sorted(reaches[output])]
        here = centre(ends or list(sinks.values()))
        # A gate that reads a net with little setup slack goes next to that net's register, so that the tap adds
        # the least wire to paths that have no room for it. Its own output has the patch's slack to travel on.
        short = sorted((tight[resolve(net)], resolve(net)) for pin, net in pins.items()
                       if pin != "Y" and resolve(net) in tight)
        if short:
            here = position[short[0][1]]
            near_tight.append(f"{'/'.join(reference[short[0][1]][1:])} ({short[0][0]:.1f} ps)")
        if not free[cell_type]:
            raise Failure(f"no free spare {cell_type} left")
        best = min(free[cell_type], key=lambda spare: (distance((spare["x"], spare["y"]), here), spare["name"]))
        free[cell_type].remove(best)
        used.append((best["name"], cell_type, cluster_of(best["name"])))
        position[output] = (best["x"], best["y"])
        for pin, net in sorted(pins.items()):
            connections.append((best["name"], pin, resolve(net)))

    # Net references
    plan = []
    net_names = {}

    def net_reference(net):
        net = resolve(net)
        if net in constants:
            raise Failure(f"cone net {net} is constant {constants[net]}")
        if net in reference:
            return reference[net]
        if net not in net_names:
            net_names[net] = f"patch_net_{len(net_names) + 1}"
        return ("new", net_names[net])

    for instance, pin, net in connections:
        plan.append((instance, pin, net_reference(net)))
    for target, name in sorted(output_names.items()):
        kind, _, register = target.partition(":")
        instance = instances[register] if kind == "D" else chosen_flops[register]["name"]
        plan.append((instance, "D", net_reference(name)))
    for target, source in sorted(copies.items()):
        kind, _, register = target.partition(":")
        instance = instances[register] if kind == "D" else chosen_flops[register]["name"]
        plan.append((instance, "D", ("pin", chosen_flops[source]["name"], "QN")))

    with open(os.path.join(folder, "plan.tcl"), "w") as text:
        text.write("set connections {\n")
        for instance, pin, item in plan:
            text.write(f"  {{{{{instance}}} {pin} {{{' '.join('{' + part + '}' for part in item)}}}}}\n")
        text.write("}\n")
        sources = sorted({chosen_flops[register]["name"] for register in copies.values()})
        text.write(f"set copy_sources {{{' '.join('{' + name + '}' for name in sources)}}}\n")
    with open(os.path.join(folder, "register_map.tsv"), "w") as text:
        text.write("# register\tspare instance\tD takes\n")
        for name, spare in sorted(chosen_flops.items()):
            text.write(f"{name}\t{spare['name']}\t{'inverse' if spare['inverse'] else 'function'}\n")
    counts = defaultdict(int)
    for _, cell_type, _ in used:
        counts[cell_type] += 1
    summary = {"flavour": flavour,
               "gates": {cell_type: counts[cell_type] for cell_type in sorted(counts)},
               "flops": {name: spare["name"] for name, spare in chosen_flops.items()},
               "inverse_at_d": sorted(name for name, spare in chosen_flops.items() if spare["inverse"]),
               "copies": [{"register": target[2:], "instance": instances[target[2:]] if target.startswith("D:")
                           else chosen_flops[target[2:]]["name"], "source": register,
                           "spare": chosen_flops[register]["name"]} for target, register in sorted(copies.items())],
               "spares": [{"name": name, "type": cell_type, "cluster": cluster} for name, cell_type, cluster in used],
               "connections": [[instance, pin, list(item)] for instance, pin, item in plan],
               "left": {cell_type: len(items) for cell_type, items in sorted(free.items())},
               "tap_slack_ps": tap_slack if slacks else None,
               "placed_at_tight_taps": near_tight}
    with open(os.path.join(folder, "plan.json"), "w") as text:
        json.dump(summary, text, indent=1)
    lines = [f"mapped: {len(gates)} gates ({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}), "
             f"{len(chosen_flops)} spare flip-flops, {len(plan)} pin connections"]
    if slacks:
        lines.append(f"gates placed at taps under {tap_slack:.0f} ps of setup slack: {', '.join(near_tight) or 'none'}")
    else:
        lines.append("no base parasitics given: taps placed without their setup slack")
    for name, spare in sorted(chosen_flops.items()):
        lines.append(f"new register {name}: {spare['name']}, D takes "
                     f"{'the inverse, so QN holds the value' if spare['inverse'] else 'the function'}")
    for target, register in sorted(copies.items()):
        lines.append(f"register copy {target[2:]}: D wired to {chosen_flops[register]['name']}/QN")
    return "\n".join(lines)


# EQUIVALENCE OF THE PATCHED NETLIST

def read_register_map(path):
    rename, inverted = {}, set()
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in ("function", "inverse"):
                raise Failure(f"{path}: unread line {line.strip()}")
            register, spare, polarity = fields
            rename[spare] = register
            if polarity == "inverse":
                inverted.add(register)
    return rename, inverted


def name_pattern(text):
    # Sign-off's names: * is the only wildcard, and a bus's name covers its bits
    body = ".*".join(re.escape(part) for part in text.split("*"))
    return re.compile(f"{body}(\\[\\d+\\])?")


def netlist_loads(view):
    loads = defaultdict(list)
    for name, (cell, _, connected) in view.instances.items():
        for pin_bit, bit in connected.items():
            if cell.directions.get(pin_bit.split("[")[0]) == "input":
                loads[bit].append((name, pin_bit))
    return loads


# Every name in the ECO configuration's crossing entries must exist in the patched netlist. A new register is a
# spare there, so its RTL name matches nothing, and a spare that the map did not use is no register of the patch.
def check_crossing_names(config, patched, rename, loads):
    with open(config, "rb") as text:
        entries = tomllib.load(text).get("crossing", [])
    if not entries:
        raise Failure(f"{config} has no [[crossing]] entry")
    names = set(patched.instances) | {register_name(name) for name in patched.instances}
    names |= set(patched.drivers) | set(loads)
    spares = {spare: register for spare, register in rename.items()}
    mapped = {register: spare for spare, register in rename.items()}
    lines, failed = [], 0
    for entry in entries:
        for text in entry.get("from", []):
            pattern = name_pattern(text)
            found = sorted(name for name in names if pattern.fullmatch(name))
            used = [name for name in found if register_name(name) in spares]
            idle = [name for name in found if name.startswith("spare_") and register_name(name) not in spares]
            if not found:
                failed += 1
                if text in mapped:
                    lines.append(f"  {text}: not in the patched netlist, where spare {mapped[text]} stands for it")
                else:
                    lines.append(f"  {text}: matches nothing in the patched netlist")
            elif idle:
                failed += 1
                lines.append(f"  {text}: names {idle[0]}, a spare that the patch does not use")
            elif used:
                lines.append(f"  {text}: spare for {spares[register_name(used[0])]}")
            else:
                lines.append(f"  {text}: {len(found)} names")
    if failed:
        for entry in entries:
            if any(text in mapped for text in entry.get("from", [])):
                names = ", ".join(f'"{mapped.get(text, text)}"' for text in entry["from"])
                lines.append(f"  the entry needs from = [{names}]")
    lines.append(f"CROSSING NAMES {'FAIL' if failed else 'PASS'} ({failed} of "
                 f"{sum(len(entry.get('from', [])) for entry in entries)} names failed)")
    return lines, failed


# True when a load leads only to scan inputs, directly or through buffers and inverters (hold buffers of a chain)
def scan_load(view, loads, name, pin, depth=0):
    if pin == "SI":
        return True
    cell, _, connected = view.instances[name]
    inputs = [other for other in cell.inputs() if other in connected]
    outputs = [other for other in cell.outputs() if other in connected]
    if cell.flop or len(inputs) != 1 or len(outputs) != 1 or depth > 16:
        return False
    following = loads.get(connected[outputs[0]], [])
    return bool(following) and all(scan_load(view, loads, other, other_pin, depth + 1)
                                   for other, other_pin in following)


# A register copy's D pin must sit on the net of the spare's QN, whose other loads may only lead to scan inputs.
def check_copies(plan, patched, loads):
    with open(plan) as text:
        copies = json.load(text).get("copies", [])
    lines, failed = [], 0
    for copy in copies:
        instance, spare = copy["instance"], copy["spare"]
        if instance not in patched.instances or spare not in patched.instances:
            raise Failure(f"register copy {instance} or its spare {spare} is not in the patched netlist")
        net = patched.instances[instance][2].get("D")
        driver = patched.drivers.get(net)
        others = sorted(f"{name}/{pin}" for name, pin in loads.get(net, [])
                        if (name, pin) != (instance, "D") and not scan_load(patched, loads, name, pin))
        if driver != ("cell", spare, "QN") or others:
            failed += 1
            source = f"{driver[1]}/{driver[2]}" if driver and driver[0] == "cell" else str(driver)
            lines.append(f"  {copy['register']}: D on {net}, driven by {source}, other loads "
                         f"{', '.join(others[:5]) or 'none'}")
        else:
            scan = [f"{name}/{pin}" for name, pin in loads.get(net, []) if (name, pin) != (instance, "D")]
            lines.append(f"  {copy['register']}: D on {net} from {spare}/QN, no cell between them; other loads, "
                         f"all on the scan chain: {', '.join(scan) or 'none'}")
    lines.append(f"REGISTER COPIES {'FAIL' if failed else 'PASS'} ({len(copies)} checked)")
    return lines, failed


def command_check(arguments):
    folder = os.path.join(arguments.out, "check")
    os.makedirs(folder, exist_ok=True)
    rename, inverted = read_register_map(arguments.register_map) if arguments.register_map else ({}, set())
    patched, new = load_views(arguments, arguments.patched_netlist, arguments.new_netlist, rename, inverted)
    # Unused spare flip-flops are extra registers of the patched netlist and take part in no pairing.
    pairs, loose_patched, loose_new, matched = pair_registers(
        patched, new, {}, extra=lambda name: name.startswith("spare_") and name not in rename.values())
    compared, verdict = compare(patched, new, pairs, ("n", "o", "mi", "mc"), folder, arguments.capped)
    different = [compared[index][1] for index, answer in sorted(verdict.items()) if answer == "different"]
    undecided = [compared[index][1] for index, answer in sorted(verdict.items()) if answer == "undecided"]
    missing = sorted(set(output for output in new.outputs if output.split(":")[0] in ("o", "mi", "mc"))
                     - set(output for output in patched.outputs))
    mismatches = clock_mismatches(patched, new, pairs)
    spare_loose = [name for name in loose_patched if name.startswith("spare_")]
    lines = [f"patched netlist: {arguments.patched_netlist}",
             f"new netlist: {arguments.new_netlist}",
             f"registers: {len(patched.registers)} patched, {len(new.registers)} new; paired by name "
             f"{len(pairs) - matched}, by function {matched}; {len(inverted)} with the inverse at D",
             f"patched registers without partner: {len(loose_patched)} ({len(spare_loose)} unused spares)",
             f"new registers without partner: {len(loose_new)}",
             f"points compared: {len(compared)}, equal {sum(1 for answer in verdict.values() if answer == 'equal')}, "
             f"different {len(different)}, undecided {len(undecided)}",
             f"clock differences: {len(mismatches)}"]
    lines += [f"  different: {name}" for name in different[:50]]
    lines += [f"  undecided: {name}" for name in undecided[:50]]
    lines += [f"  no partner in the new netlist: {name}" for name in loose_patched if name not in spare_loose][:50]
    lines += [f"  no partner in the patched netlist: {name}" for name in loose_new[:50]]
    lines += [f"  missing point: {name}" for name in missing[:50]]
    lines += [f"  clock: {text}" for text in mismatches[:50]]
    failed = bool(different or undecided or loose_new or missing or mismatches)
    lines.append("EQUIVALENT" if not failed else "NOT EQUIVALENT")

    loads = netlist_loads(patched)
    if arguments.plan:
        copy_lines, copy_failed = check_copies(arguments.plan, patched, loads)
        lines += copy_lines
        failed |= bool(copy_failed)
    if arguments.config:
        name_lines, name_failed = check_crossing_names(arguments.config, patched, rename, loads)
        lines += name_lines
        failed |= bool(name_failed)
    with open(os.path.join(folder, "equiv.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Changed cones of an RTL patch, mapped onto spare cells")
    parser.add_argument("command", choices=("cones", "map", "check"))
    parser.add_argument("--out", default="build/patch/out")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--capped", default="", help="wrapper that every tool runs under")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--ignore-output", action="append", default=["scan_out*"])
    parser.add_argument("--base-netlist")
    parser.add_argument("--new-netlist")
    parser.add_argument("--base-db")
    parser.add_argument("--patched-netlist")
    parser.add_argument("--register-map")
    parser.add_argument("--plan", help="plan.json of the map step, for its register copies")
    parser.add_argument("--config", help="sign-off configuration whose crossing names must exist")
    parser.add_argument("--avoid", action="append", default=[],
                        help="spare names, with *, that the map leaves free (where the ECO router cannot finish)")
    parser.add_argument("--base-spef", help="extracted parasitics of the base database, for the taps' setup slack")
    parser.add_argument("--tap-slack", type=float, default=60.0,
                        help="ps of setup slack under which a tapped net gets the gate that reads it beside its driver")
    parser.add_argument("--reuse-radius", type=float, default=30.0,
                        help="um from the sink within which an unchanged register's data net is reused")
    arguments = parser.parse_args()
    try:
        if arguments.command == "cones":
            command_cones(arguments)
        elif arguments.command == "map":
            command_map(arguments)
        else:
            return command_check(arguments)
    except Failure as failure:
        print(f"patch_cones: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
