#!/usr/bin/env python3
"""Prepares one side of the equivalence check from a flat Verilog netlist."""

import argparse
import json
import re
import sys


def skip_name(text, position):
    # An escaped name ends at white space and may hold parentheses
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def closing_paren(text, start):
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position = skip_name(text, position)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ValueError(f"no closing parenthesis after offset {start}")


def top_module(text, top):
    match = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*[(;#]", text)
    if not match:
        raise ValueError(f"module {top} not found")
    end = re.compile(r"\bendmodule\b").search(text, match.end())
    if not end:
        raise ValueError(f"module {top} has no endmodule")
    return match.start(), end.end()


def drop_output(module, port):
    """Turns the output port into a wire of the same range."""
    header_start = module.index("(")
    header_end = closing_paren(module, header_start)
    header = module[header_start:header_end + 1]
    names = [name.strip() for name in header[1:-1].split(",")]
    if port not in names:
        raise ValueError(f"port {port} is not in the module header")
    names.remove(port)
    header = "(" + ",\n    ".join(names) + ")"
    body = module[header_end + 1:]
    body, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return module[:header_start] + header + body


def pin_widths(ports_file):
    """Widths of the pins of each module, from a port list in the layout of Yosys's JSON."""
    with open(ports_file) as ports:
        modules = json.load(ports)["modules"]
    return {name: {pin: len(port["bits"]) for pin, port in module["ports"].items()}
            for name, module in modules.items()}


def tie_low(module, cell, pin, width):
    """Ties the pin of every instance of cell to zero; returns the module and the count."""
    instance = re.compile(rf"(?m)^\s*\\?{re.escape(cell)}\s+(\\\S+|\w+)\s*\(")
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(")
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(module):
        if match.start() < position:
            continue
        open_paren = match.end() - 1
        close_paren = closing_paren(module, open_paren)
        pins = module[open_paren:close_paren + 1]
        found = connection.search(pins)
        if not found:
            raise ValueError(f"instance {match.group(1)} of {cell} has no pin {pin}")
        pin_open = found.end() - 1
        pin_close = closing_paren(pins, pin_open)
        pins = pins[:pin_open + 1] + f"{width}'b0" + pins[pin_close:]
        pieces.append(module[position:open_paren])
        pieces.append(pins)
        position = close_paren + 1
        count += 1
    pieces.append(module[position:])
    return "".join(pieces), count


def drop_unconnected(module):
    """Removes instances without connections, such as fill, tap and decap cells."""
    return re.subn(r"(?m)^\s*\\?[\w$]+\s+(?:\\\S+|[\w$\[\].]+)\s*\(\s*\)\s*;\s*\n", "", module)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="an output port that becomes a wire")
    parser.add_argument("--tie-low", action="append", default=[], metavar="CELL/PIN",
                        help="a pin of every instance of a black box that is tied to zero")
    parser.add_argument("--ports", help="the black boxes' ports as JSON, for the pin widths")
    parser.add_argument("--drop-unconnected", action="store_true",
                        help="remove instances that have no connections")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    start, end = top_module(text, arguments.top)
    module = text[start:end]

    for port in arguments.drop_output:
        module = drop_output(module, port)
        print(f"{arguments.output}: output {port} made a wire")

    widths = {}
    if arguments.tie_low:
        widths = pin_widths(arguments.ports)
    for item in arguments.tie_low:
        cell, pin = item.split("/")
        width = widths.get(cell, {}).get(pin)
        if width is None:
            raise ValueError(f"{cell}/{pin} is not declared in {arguments.ports}")
        module, count = tie_low(module, cell, pin, width)
        if count == 0:
            raise ValueError(f"no instance of {cell}")
        print(f"{arguments.output}: {pin} of {count} instances of {cell} tied low")

    if arguments.drop_unconnected:
        module, count = drop_unconnected(module)
        print(f"{arguments.output}: {count} instances without connections removed")

    with open(arguments.output, "w") as result:
        result.write(text[:start] + module + text[end:])


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"equivalence_netlist.py: {error}")
