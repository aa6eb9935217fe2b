#!/usr/bin/env python3
"""Writes a copy of a netlist with one gate's function changed, as a bad input for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--from-cell", default="AND2x2", help="the gate that is changed, without its flavour")
    parser.add_argument("--to-cell", default="OR2x2", help="the gate that takes its place, with the same pins")
    parser.add_argument("--index", type=int, default=0, help="which of the matching gates, in file order")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Gates off the clock and scan nets, so the change lands on a data path
    gate = re.compile(rf"(?m)^(\s*){re.escape(arguments.from_cell)}(_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*);")
    candidates = [match for match in gate.finditer(text)
                  if not re.search(r"clknet|clk|scan", match.group(4))]
    if arguments.index >= len(candidates):
        sys.exit(f"netlist_mutant.py: only {len(candidates)} {arguments.from_cell} gates on data paths")
    match = candidates[arguments.index]

    replacement = f"{match.group(1)}{arguments.to_cell}{match.group(2)} {match.group(3)} ({match.group(4)};"
    with open(arguments.output, "w") as result:
        result.write(text[:match.start()] + replacement + text[match.end():])
    print(f"{arguments.output}: {match.group(3)} changed from {arguments.from_cell}{match.group(2)} "
          f"to {arguments.to_cell}{match.group(2)}")


if __name__ == "__main__":
    main()
