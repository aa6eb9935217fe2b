#!/usr/bin/env python3
"""Computes a functional patch of a placed netlist from the netlist synthesized from changed RTL."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys
import time
from collections import Counter, defaultdict


class EcoError(Exception):
    pass


# Liberty

CELL_HEADER = re.compile(r'(?m)^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_HEADER = re.compile(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_ATTRIBUTE = re.compile(r'\b(direction|function|clock)\s*:\s*(?:"([^"]*)"|([^;\s]+))\s*;')
STATE_GROUP = re.compile(r'\b(ff|latch|statetable)\s*\(([^)]*)\)\s*\{([^{}]*)\}')
STATE_ATTRIBUTE = re.compile(r'\b(next_state|clocked_on|clear|preset|data_in|enable)\s*:\s*"([^"]*)"\s*;')

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'&*|+^])")


def parse_expression(text):
    """Parses a Liberty function into a tree of ('var', name), ('const', v), ('not', x) and
    ('and' | 'or' | 'xor', [x, ...])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_primary(token):
        return token is not None and (token in "(!01" or token[0].isalpha() or token[0] == "_")

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token[0].isalpha() or token[0] == "_":
            node = ("var", token)
        else:
            raise EcoError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("&", "*") or starts_primary(peek()):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("|", "+"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if index != len(tokens):
        raise EcoError(f"trailing text in the function '{text}'")
    return tree


def expression_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        expression_variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            expression_variables(term, found)
    return found


def python_expression(tree, slots):
    kind = tree[0]
    if kind == "var":
        return f"a[{slots[tree[1]]}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(tree[1], slots)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(term, slots) for term in tree[1]) + ")"


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.buses = set()
        self.state = None
        self.state_names = []
        self.state_attributes = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    @property
    def kind(self):
        if self.state == "ff":
            return "flop"
        if self.state == "latch":
            return "latch"
        if self.state == "statetable":
            return "gate"
        if self.outputs and all(pin in self.function for pin in self.outputs):
            return "logic"
        return "box"


def read_liberty(files, wanted):
    """Reads the cells named in wanted from the Liberty files; the first file that has a cell wins."""
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        headers = list(CELL_HEADER.finditer(text))
        for number, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            cells[name] = read_cell(name, text[header.end():end])
    return cells


def read_cell(name, body):
    cell = Cell(name)
    pins = list(PIN_HEADER.finditer(body))
    for number, header in enumerate(pins):
        kind, pin = header.group(1), header.group(2)
        end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
        # Attributes of nested groups come after the pin's own, so the first of each kind is the pin's
        attributes = {}
        for match in PIN_ATTRIBUTE.finditer(body, header.end(), end):
            attributes.setdefault(match.group(1), match.group(2) if match.group(2) is not None else match.group(3))
        base = pin.split("[")[0]
        if kind == "bus":
            cell.buses.add(base)
        if "[" in pin and base in cell.buses:
            continue
        direction = attributes.get("direction")
        if direction not in ("input", "output", "inout", "internal"):
            continue
        if direction == "internal":
            continue
        cell.direction[pin] = direction
        if attributes.get("clock") == "true":
            cell.clocks.add(pin)
        if "function" in attributes and direction == "output":
            cell.function[pin] = attributes["function"]
    for group in STATE_GROUP.finditer(body):
        cell.state = group.group(1)
        cell.state_names = [word.strip().strip('"') for word in group.group(2).split(",")]
        cell.state_attributes = {match.group(1): match.group(2) for match in STATE_ATTRIBUTE.finditer(group.group(3))}
        break
    return cell


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT_BITS = ("1'b0", "1'b1", "1'bx")


def plain_name(token):
    """An escaped name that needs no escape loses its backslash."""
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def instance_key(token):
    return token[1:] if token.startswith("\\") else token


def verilog_name(name):
    if SIMPLE_NAME.match(name):
        return name
    return "\\" + name + " "


def net_text(net):
    if net.startswith("\\"):
        return net + " "
    return net


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if "x" in digits or "z" in digits:
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(width))]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.top = None
        self.header = []
        self.ports = {}
        self.vectors = {}
        self.wires = []
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0
    while position < len(tokens):
        if tokens[position] == "module" and instance_key(tokens[position + 1]) == top:
            break
        position += 1
    else:
        raise EcoError(f"{path}: module {top} not found")
    netlist.top = top
    position += 2
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                netlist.header.append(plain_name(tokens[position]))
            position += 1
        position += 1
    if tokens[position] != ";":
        raise EcoError(f"{path}: unexpected module header")
    position += 1

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise EcoError(f"{path}: '{token}' expected, found '{tokens[position]}' near token {position}")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        expect_at = position + 2
        if tokens[expect_at] != ":":
            raise EcoError(f"{path}: range expected")
        lsb = int(tokens[position + 3])
        position += 5
        return msb, lsb

    def read_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(read_expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = plain_name(token)
        position += 1
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        if name in netlist.vectors:
            return netlist.port_bits(name)
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            position += 1
            while tokens[position] in ("wire", "logic", "signed", "reg"):
                position += 1
            bounds = read_range()
            while True:
                name = plain_name(tokens[position])
                position += 1
                if bounds:
                    netlist.vectors[name] = bounds
                if token == "wire":
                    if name not in netlist.ports:
                        netlist.wires.append(name)
                else:
                    netlist.ports[name] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if token == "assign":
            position += 1
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assignment of unequal widths")
            netlist.assigns.append((left, right))
            continue
        master = instance_key(token)
        position += 1
        if tokens[position] == "#":
            raise EcoError(f"{path}: parameters on instance of {master} are not read")
        name = instance_key(tokens[position])
        position += 1
        expect("(")
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise EcoError(f"{path}: connection by position in {name} is not read")
            pin = tokens[position + 1]
            position += 2
            expect("(")
            pins[pin] = [] if tokens[position] == ")" else read_expression()
            expect(")")
        position += 1
        expect(";")
        if name in netlist.instances:
            raise EcoError(f"{path}: instance {name} appears twice")
        netlist.instances[name] = Instance(name, master, pins)
    return netlist


def write_netlist(netlist, path, banner):
    lines = [f"// {banner}", f"module {verilog_name(netlist.top)}(" + ",\n    ".join(
        verilog_name(name) for name in netlist.header) + ");"]
    for name in netlist.header:
        bounds = netlist.vectors.get(name)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f" {netlist.ports[name]}{width} {verilog_name(name)};")
    for name in netlist.wires:
        bounds = netlist.vectors.get(name)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f" wire{width} {net_text(name) if name.startswith(chr(92)) else verilog_name(name)};")
    lines.append("")
    for instance in netlist.instances.values():
        connections = []
        for pin, bits in instance.pins.items():
            if not bits:
                text = ""
            elif len(bits) == 1:
                text = net_text(bits[0])
            else:
                text = "{" + ", ".join(net_text(bit) for bit in bits) + "}"
            connections.append(f".{pin}({text})")
        lines.append(f" {instance.master} {verilog_name(instance.name)} (" + ",\n    ".join(connections) + ");")
    for left, right in netlist.assigns:
        for target, value in zip(left, right):
            lines.append(f" assign {net_text(target)} = {net_text(value)};")
    lines.append("endmodule")
    with open(path, "w") as result:
        result.write("\n".join(lines) + "\n")


# Signatures

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")


def register_name(instance_name):
    return REGISTER_SUFFIX.sub("", instance_name)


class Vectors:
    """Random values for the free inputs, the same for one name in both netlists. The first blocks
    of vectors are plain. In each later block every bus takes a bias of its own towards 0 or 1,
    shared by all its bits, so that wide ANDs and ORs toggle and counters and fields also hold
    small and large values, where compares change their minds.

    A change that shows only under a rare condition stays hidden on most seeds. Each focus holds
    the values of the inputs behind a mended point on the vectors where its change showed, and the
    upper half of the vectors repeats those values while every other input stays random."""

    BIASES = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1))
    BLOCKS = 16
    PLAIN = 4

    def __init__(self, count, seed, focus=()):
        self.block = max(64, count // self.BLOCKS)
        self.count = self.block * self.BLOCKS
        self.mask = (1 << self.count) - 1
        self.seed = seed
        self.cache = {}
        self.focus = []
        if focus:
            generator = random.Random(seed * 7919 + 17)
            half = self.count // 2
            share = half // len(focus)
            for number, witness in enumerate(focus):
                width = len(next(iter(witness.values()))) if witness else 0
                if not width:
                    continue
                masks = [0] * width
                for position in range(half + number * share, half + (number + 1) * share):
                    masks[generator.randrange(width)] |= 1 << position
                region = 0
                for mask in masks:
                    region |= mask
                self.focus.append((witness, masks, region))

    def digest(self, text):
        return int.from_bytes(hashlib.blake2b(f"{self.seed}:{text}".encode(), digest_size=16).digest(), "little")

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        generator = random.Random(self.digest(key))
        group = random.Random(self.digest(re.sub(r"\[\d+\]$", "", key) + "/bias"))
        value = 0
        for number in range(self.BLOCKS):
            depth, towards_one = (1, 0) if number < self.PLAIN else group.choice(self.BIASES)
            bits = generator.getrandbits(self.block)
            for _ in range(depth - 1):
                more = generator.getrandbits(self.block)
                bits = (bits | more) if towards_one else (bits & more)
            value |= bits << (number * self.block)
        for witness, masks, region in self.focus:
            bits = witness.get(key)
            if bits is None:
                continue
            value &= self.mask ^ region
            for bit, mask in zip(bits, masks):
                if bit:
                    value |= mask
        self.cache[key] = value
        return value


class Library:
    def __init__(self, cells, mask):
        self.cells = cells
        self.mask = mask
        self.compiled = {}

    def cell(self, master):
        if master not in self.cells:
            raise EcoError(f"no Liberty cell for {master}")
        return self.cells[master]

    def compile(self, master, expressions, inputs):
        """A function of the values of inputs (in order) that returns a tuple of the expressions."""
        key = (master, tuple(expressions), tuple(inputs))
        if key not in self.compiled:
            slots = {name: number for number, name in enumerate(inputs)}
            body = ", ".join(python_expression(parse_expression(text), slots) for text in expressions)
            self.compiled[key] = eval(f"lambda a: ({body},)", {"M": self.mask})
        return self.compiled[key]


class Circuit:
    """The netlist as logic between free inputs and endpoints, evaluated on all vectors at once."""

    def __init__(self, netlist, library, vectors, constants, ignored_outputs, ignored_box_pins):
        self.netlist = netlist
        self.library = library
        self.vectors = vectors
        self.mask = library.mask
        self.gates = []
        self.sources = []
        self.endpoints = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.clock_pins = set()
        self.state_keys = {}
        self.box_outputs = {}
        self.gate_of = {}
        self.gate_pins = {}

        for bit in CONSTANT_BITS:
            self.driver[bit] = ("constant", bit)
        for name in netlist.header:
            direction = netlist.ports[name]
            for bit in netlist.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                elif direction == "output" and name not in ignored_outputs:
                    self.endpoints["port:" + bit] = (None, [bit], None, ("port", bit))
                    self.loads[bit].append(("port", bit))
        self.constants = {}
        for name, value in constants.items():
            for bit in netlist.port_bits(name):
                self.constants[bit] = self.mask if value else 0

        for left, right in netlist.assigns:
            for target, value in zip(left, right):
                function = library.compile("assign", ["A"], ["A"])
                self.add_gate(("assign", target), function, [value], [target])
                self.loads[value].append(("assign", target))

        for instance in netlist.instances.values():
            cell = library.cell(instance.master)
            kind = cell.kind
            bits = self.pin_bits(instance, cell)
            if kind == "logic":
                outputs = [pin for pin in cell.outputs if bits.get(pin)]
                inputs = cell.inputs
                for pin in inputs:
                    if pin not in bits:
                        raise EcoError(f"{instance.name}: input {pin} of {instance.master} is not connected")
                function = library.compile(instance.master, [cell.function[pin] for pin in outputs], inputs)
                self.gate_of[instance.name] = len(self.gates)
                self.gate_pins[instance.name] = inputs
                self.add_gate(instance.name, function, [bits[pin] for pin in inputs], [bits[pin] for pin in outputs])
                for pin in inputs:
                    self.loads[bits[pin]].append((instance.name, pin))
                continue
            self.add_element(instance, cell, kind, bits, ignored_box_pins)
        self.order_gates()

    @staticmethod
    def pin_bits(instance, cell):
        """Pin or pin bit to net; bus pins count from the least significant bit."""
        bits = {}
        for pin, nets in instance.pins.items():
            if not nets:
                continue
            if pin in cell.buses or len(nets) > 1:
                for position, net in enumerate(nets):
                    bits[f"{pin}[{len(nets) - 1 - position}]"] = net
            else:
                bits[pin] = nets[0]
        return bits

    def add_gate(self, name, function, inputs, outputs):
        number = len(self.gates)
        self.gates.append((name, function, inputs, outputs))
        for net in outputs:
            if net in self.driver:
                raise EcoError(f"net {net} has more than one driver")
            self.driver[net] = ("gate", number)

    def add_element(self, instance, cell, kind, bits, ignored_box_pins):
        name = instance.name
        direction = {pin: cell.direction.get(pin, cell.direction.get(pin.split("[")[0])) for pin in bits}
        outputs = [pin for pin in bits if direction[pin] == "output"]
        inputs = [pin for pin in bits if direction[pin] == "input"]
        for pin in inputs:
            self.loads[bits[pin]].append((name, pin))
            if pin in cell.clocks:
                self.clock_pins.add(bits[pin])
        data = [pin for pin in inputs if pin not in cell.clocks]

        if kind == "flop":
            key = "reg:" + register_name(name)
            if key in self.registers:
                raise EcoError(f"two registers are named {key[4:]}")
            self.registers[key] = name
            state, complement = cell.state_names[0], cell.state_names[1]
            self.state_keys[name] = key
            function = self.library.compile(instance.master, [cell.function[pin] for pin in outputs], [state, complement])
            self.sources.append((function, ("state", key), [bits[pin] for pin in outputs]))
            next_state = cell.state_attributes["next_state"]
            pins = expression_variables(parse_expression(next_state))
            endpoint = self.library.compile(instance.master, [next_state], pins)
            self.endpoints[key] = (endpoint, [bits.get(pin, "1'bx") for pin in pins], pins, (name, None))
            for extra in ("clear", "preset"):
                if extra in cell.state_attributes:
                    pins = expression_variables(parse_expression(cell.state_attributes[extra]))
                    endpoint = self.library.compile(instance.master, [cell.state_attributes[extra]], pins)
                    self.endpoints[f"{key}/{extra}"] = (endpoint, [bits.get(pin, "1'bx") for pin in pins], pins, (name, None))
        elif kind == "latch":
            key = "latch:" + name
            state, complement = cell.state_names[0], cell.state_names[1]
            self.state_keys[name] = key
            function = self.library.compile(instance.master, [cell.function[pin] for pin in outputs], [state, complement])
            self.sources.append((function, ("state", key), [bits[pin] for pin in outputs]))
            for attribute in ("data_in", "enable"):
                text = cell.state_attributes[attribute]
                pins = expression_variables(parse_expression(text))
                if all(pin in cell.clocks for pin in pins):
                    continue
                endpoint = self.library.compile(instance.master, [text], pins)
                self.endpoints[f"{key}/{attribute}"] = (endpoint, [bits.get(pin, "1'bx") for pin in pins], pins, (name, None))
        else:
            for pin in outputs:
                self.box_outputs[bits[pin]] = f"out:{name}/{pin}"
                self.driver[bits[pin]] = ("free", f"out:{name}/{pin}")
            for pin in data:
                if any(fnmatch.fnmatchcase(f"{instance.master}/{pin.split('[')[0]}", pattern) for pattern in ignored_box_pins):
                    continue
                function = self.library.compile("pin", ["A"], ["A"])
                self.endpoints[f"pin:{name}/{pin}"] = (function, [bits[pin]], [pin], (name, pin))
        for pin in outputs:
            if kind in ("flop", "latch"):
                self.driver[bits[pin]] = ("element", name)

    def order_gates(self):
        waiting = []
        readers = defaultdict(list)
        ready = []
        for number, (name, function, inputs, outputs) in enumerate(self.gates):
            count = 0
            for net in set(inputs):
                source = self.driver.get(net)
                if source and source[0] == "gate":
                    count += 1
                    readers[net].append(number)
            waiting.append(count)
            if count == 0:
                ready.append(number)
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for net in self.gates[number][3]:
                for reader in readers.get(net, ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(self.gates):
            raise EcoError(f"{len(self.gates) - len(order)} gates lie on combinational loops")
        self.order = order
        self.rank = {number: position for position, number in enumerate(order)}
        self.gate_readers = defaultdict(list)
        for number, (name, function, inputs, outputs) in enumerate(self.gates):
            for net in set(inputs):
                self.gate_readers[net].append(number)
        self.endpoint_readers = defaultdict(list)
        self.endpoint_pins = defaultdict(list)
        for key, (function, nets, pins, place) in self.endpoints.items():
            for net in set(nets):
                self.endpoint_readers[net].append(key)
            if place[0] != "port":
                for position, pin in enumerate(pins):
                    self.endpoint_pins[(place[0], place[1] or pin)].append((key, position))

    def simulate(self, extra_state=None):
        values = {"1'b0": 0, "1'b1": self.mask, "1'bx": 0}
        undriven = set()
        for net, source in self.driver.items():
            if source[0] == "port":
                values[net] = self.constants.get(net, self.vectors.value("port:" + net))
            elif source[0] == "free":
                values[net] = self.vectors.value(source[1])
        for function, (kind, key), nets in self.sources:
            state = self.vectors.value(key)
            for net, value in zip(nets, function((state, self.mask ^ state))):
                values[net] = value
        gates = self.gates
        for number in self.order:
            name, function, inputs, outputs = gates[number]
            arguments = []
            for net in inputs:
                value = values.get(net)
                if value is None:
                    undriven.add(net)
                    value = values[net] = 0
                arguments.append(value)
            for net, value in zip(outputs, function(arguments)):
                values[net] = value
        self.values = values
        self.undriven = undriven
        self.results = {key: self.evaluate_endpoint(key, values) for key in self.endpoints}
        return self.results

    def evaluate_endpoint(self, key, values):
        function, nets, pins, place = self.endpoints[key]
        if function is None:
            return values.get(nets[0], 0)
        return function([values.get(net, 0) for net in nets])[0]

    def fanout(self, nets, limit=None):
        """Gates (in order) and endpoints that the nets reach through logic; None past limit gates."""
        gates = set()
        endpoints = set()
        stack = list(nets)
        seen = set(stack)
        while stack:
            net = stack.pop()
            endpoints.update(self.endpoint_readers.get(net, ()))
            for number in self.gate_readers.get(net, ()):
                if number in gates:
                    continue
                if limit is not None and len(gates) >= limit:
                    return None
                gates.add(number)
                for output in self.gates[number][3]:
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
        return sorted(gates, key=self.rank.get), endpoints, seen

    def resimulate(self, overrides, gates, endpoints, pins=None):
        """Endpoint values with some nets, or single pins, forced, from the values of the last
        full run. Pins are given as {(gate number or endpoint, input position): value}."""
        values = self.values
        changed = dict(overrides)
        pins = pins or {}
        for number in gates:
            name, function, inputs, outputs = self.gates[number]
            arguments = [changed[net] if net in changed else values.get(net, 0) for net in inputs]
            for (place, position), value in pins.items():
                if place == number:
                    arguments[position] = value
            for net, value in zip(outputs, function(arguments)):
                if net not in overrides:
                    changed[net] = value
        merged = _Overlay(values, changed)
        results = {}
        for key in endpoints:
            function, nets, names, place = self.endpoints[key]
            arguments = [merged.get(net, 0) for net in nets]
            for (where, position), value in pins.items():
                if where == key:
                    arguments[position] = value
            results[key] = arguments[0] if function is None else function(arguments)[0]
        return results

    def pin_places(self, instance_name, pin):
        """Where a load pin enters the logic: (gate number or endpoint, input position) pairs."""
        if instance_name in self.gate_of:
            number = self.gate_of[instance_name]
            return [(number, self.gate_pins[instance_name].index(pin))]
        return list(self.endpoint_pins.get((instance_name, pin), ()))

    def pin_fanout(self, places):
        gates = set()
        endpoints = set()
        nets = set()
        for place, position in places:
            if isinstance(place, int):
                more_gates, more_endpoints, more_nets = self.fanout(self.gates[place][3])
                gates.add(place)
                gates.update(more_gates)
                endpoints.update(more_endpoints)
                nets.update(more_nets)
            else:
                endpoints.add(place)
        return sorted(gates, key=self.rank.get), endpoints, nets

    def fanin(self, nets):
        """Nets in the logic cone behind the given nets, the nets included."""
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source and source[0] == "gate":
                for other in self.gates[source[1]][2]:
                    if other not in seen:
                        seen.add(other)
                        stack.append(other)
        return seen

    def clock_nets(self):
        return self.fanin(self.clock_pins)


class _Overlay(dict):
    def __init__(self, base, changed):
        super().__init__()
        self.base = base
        self.changed = changed

    def get(self, key, default=None):
        if key in self.changed:
            return self.changed[key]
        return self.base.get(key, default)


# Cells that new logic may use

def truth_table(library, master):
    cell = library.cell(master)
    inputs = sorted(cell.inputs)
    outputs = sorted(cell.outputs)
    if cell.kind != "logic" or len(inputs) > 6:
        return None
    rows = 1 << len(inputs)
    patterns = []
    for number in range(len(inputs)):
        patterns.append(sum(1 << row for row in range(rows) if (row >> number) & 1))
    function = library.compile(master, [cell.function[pin] for pin in outputs], inputs)
    return tuple(inputs), tuple(outputs), tuple(value & ((1 << rows) - 1) for value in function(patterns))


class CellChoice:
    """New logic uses masters that the base netlist already uses and that no barred pattern names."""

    def __init__(self, library, used, barred):
        self.library = library
        self.barred = barred
        self.used = Counter(used)
        self.tables = {}
        self.substitutes = {}

    def allowed(self, master):
        return master in self.used and not any(fnmatch.fnmatchcase(master, pattern) for pattern in self.barred)

    def table(self, master):
        if master not in self.tables:
            self.tables[master] = truth_table(self.library, master)
        return self.tables[master]

    def choose(self, master):
        if self.allowed(master):
            return master
        if master in self.substitutes:
            return self.substitutes[master]
        wanted = self.table(master)
        stem = master.split("_ASAP7")[0]
        choices = [other for other in self.used if self.allowed(other) and self.table(other) == wanted and wanted]
        if not choices:
            raise EcoError(f"no allowed cell of the base netlist does what {master} does")
        choices.sort(key=lambda other: (other.split("_ASAP7")[0] != stem, -self.used[other], other))
        self.substitutes[master] = choices[0]
        return choices[0]

    def gate(self, table):
        """The allowed two-input cell (pins A and B) of the given truth table, most used first."""
        choices = [master for master in self.used if self.allowed(master) and self.table(master)
                   and self.table(master)[0] == ("A", "B") and self.table(master)[2] == (table,)]
        if not choices:
            raise EcoError(f"the base netlist uses no allowed two-input cell of table {table:04b}")
        return max(choices, key=lambda master: (self.used[master], master))

    def inverter(self):
        choices = [master for master in self.used if self.allowed(master) and self.table(master)
                   and len(self.table(master)[0]) == 1 and self.table(master)[2] == (0b01,)]
        if not choices:
            raise EcoError("the base netlist uses no allowed inverter")
        return max(choices, key=lambda master: (self.used[master], master))


# Patch

# Two-input forms of the old value x and a revised net y for resubstitution, with the truth table
# of the cell over (A, B) = (x, y) and whether y enters inverted
FORMS = {
    "and": (0b1000, False), "or": (0b1110, False), "xor": (0b0110, False),
    "and_not": (0b1000, True), "or_not": (0b1110, True),
}


def form_value(form, old, other, mask):
    table, inverted = FORMS[form]
    if inverted:
        other = mask ^ other
    if table == 0b1000:
        return old & other
    if table == 0b1110:
        return old | other
    return old ^ other


class Plan:
    """New gates that give one net of the revised netlist in the base netlist."""

    def __init__(self):
        self.gates = []
        self.sources = {}
        self.count = 0

    def new_net(self):
        self.count += 1
        return ("new", self.count)


class Engine:
    def __init__(self, base, revised, library, arguments):
        self.base = base
        self.revised = revised
        self.library = library
        self.arguments = arguments
        self.vectors = Vectors(arguments.vectors, arguments.seed)
        self.prefix = arguments.prefix
        self.constants = {name: int(value) for name, value in (item.split("=") for item in arguments.constant)}
        self.original_pins = {}
        self.original_instances = set(base.instances)
        self.original_nets = self.netlist_nets(base)
        self.added = {}
        self.added_nets = []
        self.removed = {}
        self.flops = {}
        self.points = []
        self.focus = []
        self.confirmations = 0
        self.counters = Counter()
        self.log = []
        used = [instance.master for instance in base.instances.values()]
        self.choice = CellChoice(library, used, arguments.dont_use)

    def say(self, text):
        print(text, flush=True)
        self.log.append(text)

    @staticmethod
    def netlist_nets(netlist):
        nets = set()
        for instance in netlist.instances.values():
            for bits in instance.pins.values():
                nets.update(bits)
        for name in netlist.header:
            nets.update(netlist.port_bits(name))
        return nets

    def circuit(self, netlist, vectors=None):
        return Circuit(netlist, self.library, vectors or self.vectors, self.constants,
                       set(self.arguments.ignore_output), self.arguments.ignore_box_pin)

    # Names and edits

    def fresh(self, kind):
        while True:
            self.counters[kind] += 1
            name = f"{self.prefix}{kind}{self.counters[kind]}"
            if name not in self.base.instances and name not in self.original_nets:
                return name

    def connect(self, instance_name, pin, net):
        instance = self.base.instances[instance_name]
        base, _, rest = pin.partition("[")
        if rest:
            bits = instance.pins[base]
            position = len(bits) - 1 - int(rest[:-1])
        else:
            if pin not in instance.pins:
                raise EcoError(f"{instance_name} has no pin {pin} to connect")
            bits = instance.pins[pin]
            position = 0
        if instance_name in self.original_instances and (instance_name, pin) not in self.original_pins:
            self.original_pins[(instance_name, pin)] = (bits[position], len(self.points))
        bits[position] = net

    def add_instance(self, master, pins):
        name = self.fresh("cell")
        self.base.instances[name] = Instance(name, master, {pin: [net] for pin, net in pins.items()})
        self.added[name] = master
        return name

    def add_net(self):
        name = self.fresh("net")
        self.base.wires.append(name)
        self.added_nets.append(name)
        return name

    # Matching

    def index(self, circuit):
        """Nets of the base netlist by signature, the most useful first. Clock nets are left out, and
        a constant signature counts only for the outputs of tie cells."""
        clock = circuit.clock_nets()
        index = defaultdict(list)
        mask = circuit.mask
        for net, value in circuit.values.items():
            if net in clock or net in CONSTANT_BITS:
                continue
            source = circuit.driver.get(net)
            if source is None:
                continue
            if value in (0, mask):
                if not (source[0] == "gate" and not circuit.gates[source[1]][2]):
                    continue
            index[value].append(net)
        for value, nets in index.items():
            nets.sort(key=lambda net: (self.net_rank(circuit, net), net))
        return index

    @staticmethod
    def net_rank(circuit, net):
        source = circuit.driver.get(net)
        if source[0] != "gate":
            return 0
        name, function, inputs, outputs = circuit.gates[source[1]]
        if isinstance(name, tuple):
            return 2
        return 1 if len(inputs) == 1 else 0

    # Plans

    def plan(self, revised, net, index, forbidden, limit, strict=False):
        """New gates for one revised net; None if more than limit gates are needed."""
        plan = Plan()
        memo = {}
        mask = revised.mask

        def usable(value):
            for candidate in index.get(value, ()):
                if candidate not in forbidden:
                    return candidate
            return None

        def build(target):
            if target in memo:
                return memo[target]
            value = revised.values[target]
            found = usable(value)
            if found is not None:
                memo[target] = found
                return found
            source = revised.driver.get(target)
            complement = usable(mask ^ value)
            if complement is not None and (source is None or source[0] != "gate"
                                           or revised.gates[source[1]][2]):
                output = plan.new_net()
                plan.gates.append((self.choice.inverter(), {"A": complement, "Y": output}))
                plan.sources[output] = target
                memo[target] = output
                return output
            if source is None or source[0] != "gate":
                raise _NoCounterpart(target)
            name, function, inputs, outputs = revised.gates[source[1]]
            if isinstance(name, tuple):
                memo[target] = build(inputs[0])
                return memo[target]
            if len(plan.gates) >= limit:
                raise _TooLarge()
            instance = revised.netlist.instances[name]
            cell = self.library.cell(instance.master)
            pins = {}
            for pin in cell.outputs:
                if instance.pins.get(pin):
                    output = plan.new_net()
                    memo[instance.pins[pin][0]] = output
                    plan.sources[output] = instance.pins[pin][0]
                    pins[pin] = output
            plan.gates.append((self.choice.choose(instance.master), pins))
            for pin in cell.inputs:
                pins[pin] = build(instance.pins[pin][0])
            return memo[target]

        try:
            root = build(net)
        except _TooLarge:
            return None, None
        except _NoCounterpart as missing:
            if strict:
                raise EcoError(f"the revised net {missing} has no counterpart in the base netlist")
            return None, None
        return root, plan

    def realize(self, root, plan, index=None, revised=None):
        names = {}

        def real(net):
            if isinstance(net, tuple):
                if net not in names:
                    names[net] = self.add_net()
                return names[net]
            return net

        for master, pins in plan.gates:
            self.add_instance(master, {pin: real(net) for pin, net in pins.items()})
        if index is not None:
            for new, target in plan.sources.items():
                if new in names:
                    index[revised.values[target]].insert(0, names[new])
        return real(root)

    # New registers

    def add_flops(self, current, revised):
        counts = Counter(instance.master for instance in self.base.instances.values()
                         if self.library.cell(instance.master).kind == "flop")
        for key, name in sorted(revised.registers.items()):
            if key in current.registers:
                continue
            instance = revised.netlist.instances[name]
            cell = self.library.cell(instance.master)
            master = self.scan_master(cell, counts)
            source = self.clock_source(revised, instance, cell)
            sibling = self.sibling(revised, current, key, source)
            sibling_instance = self.base.instances[current.registers[sibling]]
            scan_cell = self.library.cell(master)
            pins = {}
            for pin in cell.outputs:
                if instance.pins.get(pin):
                    pins[pin] = [self.add_net()]
            clock_pin = next(iter(cell.clocks))
            pins[clock_pin] = list(sibling_instance.pins[clock_pin])
            for pin in cell.inputs:
                if pin not in cell.clocks:
                    pins[pin] = ["1'b0"]
            scan_pins = sorted(set(scan_cell.inputs) - set(cell.inputs))
            for pin in scan_pins:
                pins[pin] = list(sibling_instance.pins.get(pin, ["1'b0"]))
            if name in self.base.instances:
                raise EcoError(f"the base netlist already has an instance {name}")
            self.base.instances[name] = Instance(name, master, pins)
            self.flops[name] = {"master": master, "revised_master": instance.master, "clock_source": source,
                                "sibling": current.registers[sibling], "clock_net": pins[clock_pin][0],
                                "clock_pin": clock_pin, "scan_pins": scan_pins}
            self.say(f"new register {register_name(name)}: {master}, clocked by the leaf of {current.registers[sibling]} "
                     f"({pins[clock_pin][0]}), {source[0]} {source[1]} in the revised netlist")

    def scan_master(self, cell, counts):
        choices = []
        for master, count in counts.items():
            other = self.library.cell(master)
            if not self.choice.allowed(master) or not set(cell.inputs) <= set(other.inputs):
                continue
            if any(other.function.get(pin) != cell.function.get(pin) for pin in cell.outputs):
                continue
            choices.append((count, master))
        if not choices:
            raise EcoError(f"no flop of the base netlist can take the place of {cell.name}")
        return max(choices)[1]

    @staticmethod
    def clock_source(circuit, instance, cell):
        net = instance.pins[next(iter(cell.clocks))][0]
        while True:
            source = circuit.driver.get(net)
            if source is None or source[0] == "port":
                return ("port", net)
            if source[0] == "free":
                return ("clock gate", source[1][4:].split("/")[0])
            if source[0] == "gate" and len(circuit.gates[source[1]][2]) == 1:
                net = circuit.gates[source[1]][2][0]
                continue
            return ("net", net)

    def sibling(self, revised, current, key, source):
        best = None
        for other, name in revised.registers.items():
            if other == key or other not in current.registers:
                continue
            instance = revised.netlist.instances[name]
            cell = self.library.cell(instance.master)
            if self.clock_source(revised, instance, cell) != source:
                continue
            shared = 0
            for first, second in zip(other, key):
                if first != second:
                    break
                shared += 1
            if best is None or shared > best[0] or (shared == best[0] and other < best[1]):
                best = (shared, other)
        if best is None:
            raise EcoError(f"no register of the base netlist shares the clock of {key[4:]}")
        return best[1]

    # Rectification

    def compare(self, current, revised):
        common = [key for key in revised.results if key in current.results]
        changed = [key for key in common if current.results[key] != revised.results[key]]
        return common, changed

    def support(self, circuit, nets):
        keys = set()
        for net in circuit.fanin(nets):
            source = circuit.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                keys.add("port:" + net)
            elif source[0] == "free":
                keys.add(source[1])
            elif source[0] == "element":
                keys.add(circuit.state_keys[source[1]])
        return keys

    def witness(self, current, revised, base_nets, revised_nets, condition):
        """The input values behind the given nets on up to 64 vectors where condition holds."""
        positions = [position for position in range(self.vectors.count) if (condition >> position) & 1]
        if not positions:
            return {}
        positions = random.Random(len(self.focus)).sample(positions, min(64, len(positions)))
        keys = self.support(current, base_nets) | self.support(revised, revised_nets)
        return {key: tuple((self.vectors.value(key) >> position) & 1 for position in positions) for key in keys}

    def rectify(self, vectors):
        """Mends every endpoint that differs on these vectors; returns how many differed at first."""
        self.vectors = vectors
        revised = self.circuit(self.revised)
        revised.simulate()
        current = self.circuit(self.base)
        current.simulate()
        common, changed = self.compare(current, revised)
        if not hasattr(self, "first_changed"):
            only_base = sorted(set(current.results) - set(revised.results))
            only_revised = sorted(set(revised.results) - set(current.results))
            self.say(f"base: {len(self.base.instances)} cells, {len(current.results)} endpoints; "
                     f"revised: {len(self.revised.instances)} cells, {len(revised.results)} endpoints")
            self.say(f"endpoints in both: {len(common)}, only in the base: {len(only_base)}, "
                     f"only in the revised: {len(only_revised)}")
            self.first_changed = changed
            self.only_base = only_base
            extra = [key for key in only_revised if not key.startswith("reg:")]
            if extra:
                raise EcoError(f"endpoints of the revised netlist without counterpart: {', '.join(extra[:8])}")
            dropped = [key for key in only_base if key.startswith("reg:")]
            if dropped:
                raise EcoError(f"registers that the revised netlist lacks, which no patch removes: "
                               f"{', '.join(dropped[:8])}")
            if current.undriven:
                self.say(f"undriven nets read as 0 in the base: {len(current.undriven)}")
            self.add_flops(current, revised)
        self.say(f"vectors of seed {vectors.seed}: {len(changed)} changed endpoints")
        first = len(changed)
        for _ in range(self.arguments.max_points):
            current = self.circuit(self.base)
            current.simulate()
            common, changed = self.compare(current, revised)
            if not changed:
                return first
            if not self.rectify_net(current, revised, changed):
                self.rectify_pins(current, revised, changed)
        raise EcoError(f"still {len(changed)} changed endpoints after {self.arguments.max_points} points")

    def rectify_net(self, current, revised, changed):
        """Moves the loads of one base net, or some load pins of it, to a function of the revised
        netlist. Returns False if no such point mends an endpoint without spoiling another."""
        mask = current.mask
        differences = {key: current.results[key] ^ revised.results[key] for key in changed}
        order = {key: number for number, key in enumerate(changed)}
        reach = defaultdict(int)
        for key in changed:
            for net in current.endpoints[key][1]:
                reach[net] |= 1 << order[key]
        region = current.fanin([net for key in changed for net in current.endpoints[key][1]])
        gates = {current.driver[net][1] for net in region if current.driver.get(net, ("",))[0] == "gate"}
        for number in sorted(gates, key=current.rank.get, reverse=True):
            covered = 0
            for net in current.gates[number][3]:
                covered |= reach.get(net, 0)
            if covered:
                for net in current.gates[number][2]:
                    reach[net] |= covered

        port_bits = set()
        for name in self.base.header:
            port_bits.update(self.base.port_bits(name))
        clock = current.clock_nets()
        usable = [net for net in region if reach.get(net) and net not in port_bits and net not in clock
                  and net not in CONSTANT_BITS and current.driver.get(net) is not None and current.loads.get(net)]
        revised_values = set(revised.values.values())
        nets = [net for net in usable if current.values[net] not in revised_values]
        nets.sort(key=lambda net: (-reach[net].bit_count(), net))

        index = self.index(current)
        revised_region = revised.fanin([net for key in changed for net in revised.endpoints[key][1]])
        unmatched = {net for net in revised_region if revised.values.get(net) not in index
                     and (mask ^ revised.values.get(net, 0)) not in index}
        targets = set(unmatched)
        for net in unmatched:
            source = revised.driver.get(net)
            if source and source[0] == "gate":
                targets.update(revised.gates[source[1]][2])
        for key in changed:
            targets.update(revised.endpoints[key][1])
        target_values = [(target, revised.values[target]) for target in sorted(targets)
                         if target in revised.values and target not in CONSTANT_BITS]

        # What a base net, or one of its load pins, must become: flipped on the vectors where the
        # flip mends every endpoint behind it, kept where the flip would spoil one, free elsewhere.
        # A revised net that agrees on the vectors that count makes a pair.
        analysis = {}
        pairs = []

        def consider(net, loads, overrides, pins, fanout):
            value = current.values[net]
            fanout_gates, endpoints, fanout_nets = fanout
            endpoints = [key for key in endpoints if key in revised.results]
            flipped = current.resimulate(overrides, fanout_gates, endpoints,
                                         {place: mask ^ value for place in pins})
            wrong_before = 0
            wrong_after = 0
            for key in endpoints:
                wrong_before |= current.results[key] ^ revised.results[key]
                wrong_after |= flipped[key] ^ revised.results[key]
            flip = wrong_before & (mask ^ wrong_after)
            if not flip:
                return
            care = flip | (wrong_after & (mask ^ wrong_before))
            wanted = value ^ flip
            mended = sum(1 for key in endpoints if key in differences and not differences[key] & (mask ^ flip))
            analysis[(net, loads)] = (wanted, care)
            for target, target_value in target_values:
                if not (target_value ^ wanted) & care:
                    pairs.append((-mended, (target_value ^ value).bit_count(), net, loads, (None, target)))
                # Resubstitution: the old value and one revised net through a two-input gate
                for form in FORMS:
                    result = form_value(form, value, target_value, mask)
                    if result != value and not (result ^ wanted) & care:
                        pairs.append((-mended, (result ^ value).bit_count(), net, loads, (form, target)))

        for net in nets[:self.arguments.candidates]:
            consider(net, None, {net: mask ^ current.values[net]}, [], current.fanout([net]))
        best = -min(pair[0] for pair in pairs) if pairs else 0

        # A net whose old function lives on in the revised netlist may still be the place of the
        # change for all its loads, as a select merged into many terms is
        if best < len(changed):
            matched = [net for net in usable if current.values[net] in revised_values]
            matched.sort(key=lambda net: (-reach[net].bit_count(), net))
            for net in matched[:self.arguments.candidates]:
                fanout = current.fanout([net], self.arguments.fanout_limit)
                if fanout is not None:
                    consider(net, None, {net: mask ^ current.values[net]}, [], fanout)
            pins = []
            for net in usable:
                for instance_name, pin in current.loads[net]:
                    if instance_name in ("port", "assign"):
                        continue
                    places = current.pin_places(instance_name, pin)
                    covered = 0
                    for place, position in places:
                        if isinstance(place, int):
                            for output in current.gates[place][3]:
                                covered |= reach.get(output, 0)
                        elif place in order:
                            covered |= 1 << order[place]
                    if covered:
                        pins.append((-covered.bit_count(), net, instance_name, pin, places))
            pins.sort()
            for covered, net, instance_name, pin, places in pins[:self.arguments.candidates]:
                consider(net, ((instance_name, pin),), {}, places, current.pin_fanout(places))

        # The best pairs by endpoints mended, then by the size of the change, then by new cells.
        # A pair agrees with what is wanted only on the vectors where it showed, so the smallest
        # change of the old function is the likeliest, and a cheap but distant net is a chance match.
        ranked = []
        pairs.sort(key=lambda pair: (pair[0], pair[1], pair[2], pair[4][1], pair[4][0] or "", pair[3] or ()))
        for mended, distance, net, loads, (form, target) in pairs[:self.arguments.tries]:
            new_value = revised.values[target] if form is None else \
                form_value(form, current.values[net], revised.values[target], mask)
            group = loads
            if loads is not None:
                group = tuple(load for (other, other_loads), (wanted, care) in analysis.items()
                              if other == net and other_loads is not None
                              and not (new_value ^ wanted) & care for load in other_loads)
            if group is None:
                fanout = current.fanout([net])
            else:
                fanout = current.pin_fanout([place for load in group for place in current.pin_places(*load)])
            forbidden = fanout[2] | ({net} if group is None else set())
            existing = [other for other in index.get(new_value, ()) if other not in forbidden]
            if form is not None and existing:
                root, plan = existing[0], Plan()
            else:
                root, plan = self.plan(revised, target, index, forbidden, self.arguments.limit - len(self.added))
            if plan is not None and form is not None and not existing:
                table, inverted = FORMS[form]
                if inverted:
                    other = plan.new_net()
                    plan.gates.append((self.choice.inverter(), {"A": root, "Y": other}))
                    root = other
                output = plan.new_net()
                plan.gates.append((self.choice.gate(table), {"A": net, "B": root, "Y": output}))
                root = output
            if plan is not None:
                ranked.append((mended, len(plan.gates), distance, net, group, (form, target, new_value),
                               fanout, root, plan))
        ranked.sort(key=lambda item: (item[0], item[2], item[1]))
        self.say(f"  {len(changed)} changed endpoints; {len(nets)} nets, {len(analysis)} nets and pins analysed, "
                 f"{len(target_values)} revised nets, {len(pairs)} pairs")

        def trial(item, differences):
            mended, cost, distance, net, group, (form, target, old_value), fanout, root, plan = item
            new_value = revised.values[target] if form is None else \
                form_value(form, current.values[net], revised.values[target], mask)
            fanout_gates, endpoints, fanout_nets = fanout
            if group is None:
                results = current.resimulate({net: new_value}, fanout_gates, endpoints)
                loads = list(current.loads[net])
            else:
                places = [place for load in group for place in current.pin_places(*load)]
                results = current.resimulate({}, fanout_gates, endpoints, {place: new_value for place in places})
                loads = list(group)
            fixed = [key for key in endpoints if key in differences and results[key] == revised.results[key]]
            broken = [key for key in endpoints if key in revised.results and key not in differences
                      and results[key] != revised.results[key]]
            if any(load[0] in ("port", "assign") for load in loads):
                fixed = []
            return fixed, broken, loads, new_value

        survivors = []
        for item in ranked:
            fixed, broken, loads, new_value = trial(item, differences)
            if fixed and not broken:
                survivors.append(item)
                if len(survivors) == self.arguments.confirm:
                    break
        if not survivors:
            return False

        # Few vectors may show a change, and a net can then agree with it by chance. The survivors
        # are tried again on vectors that repeat the inputs of each one's cone where its change
        # showed, with all other inputs random, and the one that mends most there wins.
        focus = list(self.focus)
        for item in survivors:
            net, (form, target, old_value) = item[3], item[5]
            focus.append(self.witness(current, revised, [net], [target], current.values[net] ^ old_value))
        self.confirmations += 1
        self.vectors = Vectors(self.vectors.count, self.vectors.seed + 1000 * self.confirmations, focus)
        current.vectors = self.vectors
        revised.vectors = self.vectors
        current.simulate()
        revised.simulate()
        common, changed = self.compare(current, revised)
        differences = {key: current.results[key] ^ revised.results[key] for key in changed}
        # Points that mend about as much rank by the unchanged endpoints behind them, which are
        # checked only on the vectors that reach them, then by the logic that sees the change,
        # then by new cells.
        held = []
        for item in survivors:
            fixed, broken, loads, new_value = trial(item, differences)
            if fixed and not broken:
                unchanged = sum(1 for key in item[6][1] if key in revised.results and key not in differences)
                held.append((item, fixed, loads, new_value, unchanged))
        if self.arguments.verbose:
            for item in ranked[:2 * self.arguments.confirm]:
                state = next((f"holds, mends {len(entry[1])}, {entry[4]} unchanged endpoints and "
                              f"{len(entry[0][6][0])} gates behind"
                              for entry in held if entry[0] is item),
                             "tried" if any(item is other for other in survivors) else "not tried")
                self.say(f"    {item[3]} {'all loads' if item[4] is None else len(item[4])} -> {item[5][0] or 'copy'} "
                         f"{item[5][1]}: mends {-item[0]}, distance {item[2]}, {item[1]} cells; {state}")
        best = None
        if held:
            most = max(len(fixed) for item, fixed, loads, new_value, unchanged in held)
            near = [entry for entry in held if 10 * len(entry[1]) >= 9 * most]
            near.sort(key=lambda entry: (entry[4], len(entry[0][6][0]), entry[0][1]))
            item, fixed, loads, new_value, unchanged = near[0]
            best = (None, item, fixed, loads, new_value)
        if best is None:
            self.say(f"  none of {len(survivors)} candidates holds on focused vectors; "
                     f"{len(changed)} changed endpoints there")
            return True

        score, item, fixed, loads, new_value = best
        mended, cost, distance, net, group, (form, target, old_value), fanout, root, plan = item
        self.focus.append(self.witness(current, revised, [net], [target], current.values[net] ^ new_value))
        new_net = self.realize(root, plan)
        for instance_name, pin in loads:
            self.connect(instance_name, pin, new_net)
        kind = "net" if group is None else "pins"
        function = target if form is None else f"{form} of {net} and {target}"
        self.points.append({"kind": kind, "net": net, "pins": [f"{name}/{pin}" for name, pin in loads],
                            "revised_net": target, "form": form or "copy", "cells": len(plan.gates),
                            "fixed": len(fixed)})
        what = f"the {len(loads)} loads of {net}" if group is None else \
            f"{len(loads)} of the {len(current.loads[net])} loads of {net}"
        self.say(f"  point {len(self.points)}: {what} take {new_net} (revised {function}), "
                 f"{len(plan.gates)} new cells, {len(fixed)} endpoints mended on focused vectors "
                 f"(first of {len(survivors)} candidates)")
        return True

    def rectify_pins(self, current, revised, changed):
        """Each changed endpoint takes the revised function at its own pin."""
        index = self.index(current)
        for key in changed:
            function, nets, pins, place = current.endpoints[key]
            revised_function, revised_nets, revised_pins, revised_place = revised.endpoints[key]
            if place[0] == "port":
                source = current.driver.get(nets[0])
                if not source or source[0] != "gate" or len(current.gates[source[1]][2]) != 1:
                    raise EcoError(f"output {place[1]} has no buffer to take the new function")
                buffer = current.gates[source[1]][0]
                cell = self.library.cell(self.base.instances[buffer].master)
                if cell.function[cell.outputs[0]].strip() != cell.inputs[0]:
                    raise EcoError(f"output {place[1]} is driven by {buffer}, which is not a buffer")
                moves = [(buffer, cell.inputs[0], revised_nets[0])]
            elif place[1] is not None:
                moves = [(place[0], place[1], revised_nets[0])]
            else:
                moves = []
                for pin, net in zip(revised_pins, revised_nets):
                    if pin not in pins:
                        raise EcoError(f"{key}: pin {pin} of the revised register is missing in the base")
                    moves.append((place[0], pin, net))
            self.focus.append(self.witness(current, revised, nets, revised_nets,
                                           current.results[key] ^ revised.results[key]))
            cells = 0
            for instance_name, pin, target in moves:
                root, plan = self.plan(revised, target, index, set(), self.arguments.limit, strict=True)
                if plan is None:
                    raise EcoError(f"{key}: the new function needs more than {self.arguments.limit} cells")
                new_net = self.realize(root, plan, index, revised)
                self.connect(instance_name, pin, new_net)
                cells += len(plan.gates)
            self.points.append({"kind": "pin", "endpoint": key, "pins": [f"{name}/{pin}" for name, pin, _ in moves],
                                "revised_net": moves[0][2], "cells": cells, "fixed": 1})
            self.say(f"  point {len(self.points)}: {key} takes the revised function at "
                     f"{', '.join(f'{name}/{pin}' for name, pin, _ in moves)}, {cells} new cells")

    # Dead cells

    def remove_dead(self):
        loads = Counter()
        drivers = {}
        for instance in self.base.instances.values():
            cell = self.library.cell(instance.master)
            for pin, bits in instance.pins.items():
                direction = cell.direction.get(pin)
                for net in bits:
                    if direction == "output":
                        drivers[net] = instance.name
                    else:
                        loads[net] += 1
        for name in self.base.header:
            for bit in self.base.port_bits(name):
                loads[bit] += 1
        for left, right in self.base.assigns:
            for net in right:
                loads[net] += 1
        work = [old for (name, pin), (old, point) in self.original_pins.items()]
        removed_cells = []
        while work:
            net = work.pop()
            if loads[net] or net not in drivers:
                continue
            name = drivers[net]
            instance = self.base.instances.get(name)
            if instance is None:
                continue
            cell = self.library.cell(instance.master)
            if cell.kind != "logic":
                continue
            outputs = [bits[0] for pin, bits in instance.pins.items() if cell.direction.get(pin) == "output" and bits]
            if any(loads[output] for output in outputs):
                continue
            del self.base.instances[name]
            removed_cells.append(name)
            for pin, bits in instance.pins.items():
                if cell.direction.get(pin) == "input":
                    for input_net in bits:
                        loads[input_net] -= 1
                        work.append(input_net)
            if name in self.added:
                del self.added[name]
            else:
                self.removed[name] = instance
        used = self.netlist_nets(self.base)
        self.dead_nets = sorted(net for net in self.original_nets - used if net not in CONSTANT_BITS)
        self.base.wires = [net for net in self.base.wires if net in used or net in self.base.vectors]
        self.added_nets = [net for net in self.added_nets if net in used]
        return removed_cells

    # Results

    def patch(self):
        moves = []
        for (name, pin), (old, point) in sorted(self.original_pins.items()):
            if name in self.removed:
                continue
            instance = self.base.instances[name]
            base, _, rest = pin.partition("[")
            bits = instance.pins[base if rest else pin]
            new = bits[len(bits) - 1 - int(rest[:-1])] if rest else bits[0]
            if new != old:
                moves.append({"instance": name, "pin": pin, "old_net": old, "new_net": new, "point": point + 1})
        cells = []
        for name in self.added:
            instance = self.base.instances[name]
            cells.append({"name": name, "master": instance.master,
                          "pins": {pin: bits[0] for pin, bits in instance.pins.items()}})
        flops = []
        for name, facts in self.flops.items():
            instance = self.base.instances[name]
            scan = set(facts["scan_pins"])
            flops.append({
                "name": name,
                "master": facts["master"],
                "pins": {pin: bits[0] for pin, bits in instance.pins.items() if pin not in scan and pin != facts["clock_pin"]},
                "clock": {"pin": facts["clock_pin"], "revised_source": {"kind": facts["clock_source"][0],
                                                                          "name": facts["clock_source"][1]},
                          "sibling": facts["sibling"], "leaf_net": facts["clock_net"]},
                "scan": {"stitch": True, "pins": sorted(scan)},
            })
        return {
            "design": self.base.top,
            "cells_to_add": cells,
            "nets_to_add": list(self.added_nets),
            "pins_to_move": moves,
            "cells_to_remove": sorted(self.removed),
            "nets_to_remove": self.dead_nets,
            "new_flops": flops,
            "points": [dict(point, number=number + 1) for number, point in enumerate(self.points)],
            "size": {"cells_added": len(cells) + len(flops), "flops_added": len(flops),
                     "cells_removed": len(self.removed), "pins_moved": len(moves)},
        }


class _TooLarge(Exception):
    pass


class _NoCounterpart(Exception):
    pass


# Applying a patch to the base netlist

def apply_patch(netlist, patch, skip_point=None):
    """The base netlist with the patch applied, as the layout step will apply it. With skip_point
    the moves of that point are left out, and so are the removals."""
    for net in patch["nets_to_add"]:
        if net in netlist.instances:
            raise EcoError(f"net {net} is also an instance name")
        netlist.wires.append(net)
    for cell in patch["cells_to_add"]:
        if cell["name"] in netlist.instances:
            raise EcoError(f"instance {cell['name']} exists already")
        netlist.instances[cell["name"]] = Instance(cell["name"], cell["master"],
                                                   {pin: [net] for pin, net in cell["pins"].items()})
    for flop in patch["new_flops"]:
        pins = {pin: [net] for pin, net in flop["pins"].items()}
        pins[flop["clock"]["pin"]] = [flop["clock"]["leaf_net"]]
        # The chain is stitched in layout. For the proof the scan pins take the sibling register's
        # nets, which no function reads while scan is held off.
        sibling = netlist.instances[flop["clock"]["sibling"]]
        for pin in flop["scan"]["pins"]:
            pins[pin] = list(sibling.pins.get(pin, ["1'b0"]))
        netlist.instances[flop["name"]] = Instance(flop["name"], flop["master"], pins)
    for move in patch["pins_to_move"]:
        if move["point"] == skip_point:
            continue
        instance = netlist.instances[move["instance"]]
        pin = move["pin"]
        base, _, rest = pin.partition("[")
        bits = instance.pins[base if rest else pin]
        position = len(bits) - 1 - int(rest[:-1]) if rest else 0
        if bits[position] != move["old_net"]:
            raise EcoError(f"{move['instance']}/{pin} is on {bits[position]}, not on {move['old_net']}")
        bits[position] = move["new_net"]
    if skip_point is None:
        for name in patch["cells_to_remove"]:
            if name not in netlist.instances:
                raise EcoError(f"instance {name} to remove is missing")
            del netlist.instances[name]
        dead = set(patch["nets_to_remove"])
        netlist.wires = [net for net in netlist.wires if net not in dead]
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="the placed netlist")
    parser.add_argument("--revised", required=True, help="the netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro libraries")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=0|1")
    parser.add_argument("--ignore-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--ignore-box-pin", action="append", default=[], metavar="MASTER/PIN")
    parser.add_argument("--dont-use", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--limit", type=int, default=200, help="most cells that the patch may add")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tries", type=int, default=64, help="pairs checked by simulation at each point")
    parser.add_argument("--verbose", action="store_true", help="list the candidates of each point")
    parser.add_argument("--fanout-limit", type=int, default=5000, help="largest cone behind a net that is tried")
    parser.add_argument("--confirm", type=int, default=8, help="candidates tried again on focused vectors")
    parser.add_argument("--candidates", type=int, default=4000, help="base nets tried at each point")
    parser.add_argument("--max-points", type=int, default=64, help="points mended on the vectors of one seed")
    parser.add_argument("--rounds", type=int, default=8, help="seeds tried before the patch is given up")
    parser.add_argument("--clean-rounds", type=int, default=2, help="seeds in a row that must find nothing")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", help="the patch to write")
    parser.add_argument("--netlist", help="the base netlist with the patch applied")
    parser.add_argument("--wrong-netlist", help="the same with the first point left as it was")
    parser.add_argument("--report")
    parser.add_argument("--check", metavar="PATCH", help="only compare the base with this patch against the "
                        "revised netlist, on the vectors of --rounds seeds")
    arguments = parser.parse_args()

    start = time.time()
    base = read_netlist(arguments.base, arguments.top)
    revised = read_netlist(arguments.revised, arguments.top)
    masters = {instance.master for netlist in (base, revised) for instance in netlist.instances.values()}
    cells = read_liberty(arguments.liberty, masters)
    missing = sorted(masters - set(cells))
    if missing:
        raise EcoError(f"no Liberty cell for {', '.join(missing[:8])}")
    library = Library(cells, Vectors(arguments.vectors, arguments.seed).mask)
    print(f"read both netlists and {len(cells)} cells in {time.time() - start:.1f} s", flush=True)

    engine = Engine(base, revised, library, arguments)
    if arguments.check:
        with open(arguments.check) as source:
            patch = json.load(source)
        patched = apply_patch(read_netlist(arguments.base, arguments.top), patch)
        differing = []
        for round in range(arguments.rounds):
            differing += compare_patched(engine, patched, Vectors(arguments.vectors, arguments.seed + round))
        if differing:
            raise EcoError(f"the netlist from {arguments.check} differs at {', '.join(differing[:8])}")
        return

    for name in ("patch", "netlist", "report"):
        if not getattr(arguments, name):
            parser.error(f"--{name} is needed unless --check is given")
    try:
        patch, removed = compute(engine, arguments)
    finally:
        with open(arguments.report, "w") as report:
            report.write("\n".join(engine.log) + "\n")
            for title, items in (("Changed endpoints at the first seed", getattr(engine, "first_changed", [])),
                                 ("Endpoints only in the base", getattr(engine, "only_base", [])),
                                 ("Cells removed as dead", sorted(engine.removed))):
                report.write(f"\n{title} ({len(items)}):\n")
                report.writelines(f"  {item}\n" for item in items)

    banner = f"written by scripts/eco_patch.py: {arguments.top} with the functional patch {arguments.patch}"
    write_netlist(patch.pop("patched"), arguments.netlist, banner)
    if arguments.wrong_netlist:
        skip = next((point["number"] for point in patch["points"]
                     if any(move["point"] == point["number"] for move in patch["pins_to_move"])), None)
        if skip is None:
            raise EcoError("the patch moves no pin, so no wrong netlist can be made")
        wrong = apply_patch(read_netlist(arguments.base, arguments.top), patch, skip_point=skip)
        write_netlist(wrong, arguments.wrong_netlist,
                      f"written by scripts/eco_patch.py: {arguments.top} with the patch {arguments.patch} "
                      f"except its point {skip}")
        print(f"wrong netlist: point {skip} keeps its old function", flush=True)
    with open(arguments.patch, "w") as result:
        json.dump(dict(patch, generated_by="scripts/eco_patch.py", base_netlist=arguments.base,
                       revised_netlist=arguments.revised), result, indent=1)
        result.write("\n")
    print(f"done in {time.time() - start:.1f} s", flush=True)


def compare_patched(engine, patched, vectors):
    """Endpoints at which a patched base netlist and the revised one differ on the vectors."""
    arguments = engine.arguments
    check = Circuit(patched, engine.library, vectors, engine.constants, set(arguments.ignore_output),
                    arguments.ignore_box_pin)
    check.simulate()
    reference = Circuit(engine.revised, engine.library, vectors, engine.constants, set(arguments.ignore_output),
                        arguments.ignore_box_pin)
    reference.simulate()
    common = [key for key in reference.results if key in check.results]
    differing = [key for key in common if check.results[key] != reference.results[key]]
    missing = [key for key in reference.results if key not in check.results]
    engine.say(f"netlist from the patch, vectors of seed {vectors.seed}: {len(common)} endpoints compared, "
               f"{len(differing)} differ, {len(missing)} missing")
    return differing + missing


def compute(engine, arguments):
    # Rounds go on until the vectors of new seeds find nothing left to mend
    clean = 0
    for round in range(arguments.rounds):
        first = engine.rectify(Vectors(arguments.vectors, arguments.seed + round, engine.focus))
        clean = clean + 1 if round and not first else 0
        if clean == arguments.clean_rounds:
            break
    else:
        raise EcoError(f"vectors of new seeds still found changed endpoints after {arguments.rounds} rounds")

    engine.remove_dead()
    patch = engine.patch()
    size = patch["size"]
    engine.say(f"patch: {size['cells_added']} cells added ({size['flops_added']} flops), "
               f"{size['cells_removed']} removed, {size['pins_moved']} pins moved, "
               f"{len(patch['nets_to_add'])} nets added, {len(patch['nets_to_remove'])} removed")
    if size["cells_added"] > arguments.limit:
        raise EcoError(f"the patch adds {size['cells_added']} cells, over the limit of {arguments.limit}")

    # The netlist built from the patch alone, against the revised one on vectors of yet another seed
    patched = apply_patch(read_netlist(arguments.base, arguments.top), patch)
    differing = compare_patched(engine, patched, Vectors(arguments.vectors, arguments.seed + arguments.rounds,
                                                         engine.focus))
    if differing:
        raise EcoError(f"the netlist from the patch differs at {', '.join(differing[:8])}")
    patch["patched"] = patched
    return patch, sorted(engine.removed)


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        sys.exit(f"eco_patch.py: {error}")
