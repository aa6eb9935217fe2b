#!/usr/bin/env python3
"""Scan chains of a placed netlist, with their lengths and inversions for the shift bench."""
import argparse
import re
import sys

CHAINS = 8

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w]+|\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif name:
            yield name
        elif number:
            yield number
        elif symbol:
            yield symbol


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def parse(path, modules):
    with open(path) as source:
        stream = list(tokens(source.read()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position]

    def range_width():
        if peek() != "[":
            return 1, 0
        take()
        high = int(take())
        take()
        low = int(take())
        take()
        return abs(high - low) + 1, min(high, low)

    def expression(module):
        # Bits of a connection, least significant first
        if peek() == ")":
            return []
        token = take()
        if token == "{":
            bits = []
            while True:
                bits = expression(module) + bits
                if take() == "}":
                    return bits
        if re.match(r"\d", token):
            return ["constant"]
        if peek() == "[":
            take()
            index = take()
            take()
            return [f"{token}[{index}]"]
        width, low = module.widths.get(token, (1, 0))
        if width == 1:
            return [token]
        return [f"{token}[{low + bit}]" for bit in range(width)]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width, low = range_width()
                while True:
                    name = take()
                    module.widths[name] = (width, low) if width > 1 else (1, 0)
                    if keyword != "wire":
                        bits = [name] if width == 1 else [f"{name}[{low + bit}]" for bit in range(width)]
                        for bit in bits:
                            module.ports[bit] = keyword
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            cell = keyword
            name = take()
            take()
            pins = {}
            while peek() != ")":
                if take() != ".":
                    continue
                pin = take()
                take()
                pins[pin] = expression(module)
                take()
            take()
            take()
            module.instances.append((cell, name, pins))


def role(cell, modules):
    if cell in modules:
        return "block"
    if re.match(r"(BUF|HB)\w*_ASAP7", cell):
        return "buffer"
    if re.match(r"(CK)?INV\w*_ASAP7", cell):
        return "inverter"
    if re.match(r"SDFH\w*_ASAP7", cell):
        return "flop"
    if re.match(r"DLL\w*_ASAP7", cell):
        return "latch"
    return "other"


class Chain:
    def __init__(self):
        self.flops = 0
        self.inverts = 0
        self.latches = 0
        self.blocks = []
        self.problems = []


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.cache = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for index, (cell, name, pins) in enumerate(module.instances):
                kind = role(cell, self.modules)
                for pin, bits in pins.items():
                    for bit, net in enumerate(bits):
                        pin_name = pin if len(bits) == 1 and kind != "block" else f"{pin}[{bit}]"
                        loads.setdefault(net, []).append((index, pin_name, kind))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def next_stage(self, module, net):
        """Ends reached from net through buffers and inverters, with their inversions."""
        loads = self.loads_of(module)
        ends = []
        frontier = [(net, 0, [net])]
        seen = set()
        while frontier:
            current, inverts, path = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if module.ports.get(current) == "output" and current.startswith("scan_out["):
                ends.append(("port", current, inverts, path))
            for index, pin, kind in loads.get(current, []):
                cell, name, pins = module.instances[index]
                if kind in ("buffer", "inverter") and pin == "A":
                    output = pins["Y"][0]
                    frontier.append((output, inverts + (kind == "inverter"), path + [name]))
                elif (kind == "flop" and pin == "SI") or (kind == "latch" and pin == "D") \
                        or (kind == "block" and pin.startswith("scan_in[")):
                    ends.append((kind, (index, pin), inverts, path + [name]))
        return ends

    def describe(self, module, end):
        kind, target = end[0], end[1]
        if kind == "port":
            return f"port {target}"
        index, pin = target
        return f"{module.instances[index][1]}/{pin}"

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        result = Chain()
        net = f"scan_in[{chain}]"
        place = net
        after_latch = False
        while True:
            ends = self.next_stage(module, net)
            if len(ends) != 1:
                where = "nothing" if not ends else ", ".join(self.describe(module, end) for end in ends)
                result.problems.append(f"{module_name} chain {chain}: after {place} the chain reaches {where}")
                break
            kind, target, inverts, path = ends[0]
            result.inverts += inverts
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    result.problems.append(f"{module_name} chain {chain}: ends at {target}")
                break
            index, pin = target
            cell, name, pins = module.instances[index]
            if kind == "flop":
                result.flops += 1
                result.inverts += 1
                net = pins["QN"][0]
                place = name
                after_latch = False
            elif kind == "latch":
                result.latches += 1
                net = pins["Q"][0]
                place = name
                after_latch = True
            else:
                inner_chain = int(pin[len("scan_in["):-1])
                if not after_latch:
                    result.problems.append(f"{module_name} chain {chain}: enters {name} without a lockup latch")
                inner = self.trace(cell, inner_chain)
                result.flops += inner.flops
                result.inverts += inner.inverts
                result.latches += inner.latches
                result.blocks.append((name, inner_chain, inner.flops))
                result.problems += inner.problems
                net = pins["scan_out"][inner_chain]
                place = f"{name}/scan_out[{inner_chain}]"
                after_latch = False
            if net == "constant" or result.flops > len(module.instances):
                result.problems.append(f"{module_name} chain {chain}: runs into {net} after {name}")
                break
        self.cache[key] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--blocks", type=int, default=0, help="hardened blocks that the chains must pass")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        parse(path, modules)
    tracer = Tracer(modules)
    chains = [tracer.trace(arguments.top, chain) for chain in range(CHAINS)]
    problems = [problem for chain in chains for problem in chain.problems]

    # Every scan flop of this level on a chain
    top = modules[arguments.top]
    flops = sum(1 for cell, _, _ in top.instances if role(cell, modules) == "flop")
    own = sum(chain.flops - sum(block[2] for block in chain.blocks) for chain in chains)
    if own != flops:
        problems.append(f"{arguments.top}: {flops} scan flops, {own} of them on chains")

    # Blocks in index order, one chain each
    blocks = sorted(name for cell, name, _ in top.instances if cell in modules)
    if len(blocks) != arguments.blocks:
        problems.append(f"{arguments.top}: {len(blocks)} block instances ({', '.join(blocks)}), expected {arguments.blocks}")
    for chain, traced in enumerate(chains):
        order = [block[0] for block in traced.blocks]
        if order != blocks:
            problems.append(f"{arguments.top} chain {chain}: passes {order or 'no block'}, expected {blocks}")
        if any(block[1] != chain for block in traced.blocks):
            problems.append(f"{arguments.top} chain {chain}: uses block chains {[block[1] for block in traced.blocks]}")

    for chain, traced in enumerate(chains):
        blocks_text = ", ".join(f"{name} chain {inner} ({flops})" for name, inner, flops in traced.blocks)
        print(f"chain {chain}: {traced.flops} flops, {traced.inverts} inversions, {traced.latches} latches"
              + (f", through {blocks_text}" if blocks_text else ""))

    # Functional inputs are tied low, so that only the chains move
    connections = []
    for port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        connections.append(f".{port}({port})")
    for name, (width, _) in sorted(top.widths.items()):
        direction = top.ports.get(name if width == 1 else f"{name}[{top.widths[name][1]}]")
        if direction == "input" and name not in ("clk", "rst_n", "scan_en", "scan_in"):
            connections.append(f".{name}('0)")

    with open(arguments.include, "w") as include:
        include.write(f"// Written by tests/scan_chains.py from {' '.join(arguments.netlists)}\n")
        include.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
        include.write("localparam int CHAIN_LENGTH [8] = '{%s};\n" % ", ".join(str(c.flops) for c in chains))
        include.write("localparam bit CHAIN_INVERTS [8] = '{%s};\n"
                      % ", ".join(str(c.inverts % 2) for c in chains))

    for problem in problems:
        print(f"error: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
