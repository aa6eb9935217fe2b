#!/usr/bin/env python3
"""Cells of a level by class, synthesized and placed, and at the top by unit.

Reads the cell lists that flow/scripts/cell_records.tcl writes from the synthesized netlist and
from the routed database. A placed cell that keeps its synthesized name is classed by its master.
Every other cell was added by the layout flow and is classed by the name the flow gave it. A name
that matches no rule stops the script.
"""

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict

CLASSES = [
    ("logic", "Logic"),
    ("rebuilt", "Logic rebuilt by setup repair (remap*)"),
    ("register", "Registers"),
    ("clock_gate", "Clock gates"),
    ("clock_tree", "Clock-tree buffers and inverters"),
    ("repair", "Repair buffers and inverters"),
    ("hold", "Hold and delay cells"),
    ("port", "Port buffers"),
    ("tie", "Tie cells"),
    ("lockup", "Lockup latches"),
    ("antenna", "Antenna diodes"),
    ("tap", "Taps"),
    ("row_end", "Row-end cells"),
    ("sram", "SRAM macros"),
    ("partition", "Hardened partitions"),
]
LABELS = dict(CLASSES)

# Names that the layout flow gives the cells it adds, in the order they are tried
FLOW_NAMES = [
    (r"clkbuf_|clkinv_|clkload\d|sram_clock_buffer_\d", "clock_tree"),
    (r"(rebuffer|split|load_slew|max_cap|max_length|wire|fanout|repeater)\d", "repair"),
    (r"hold\d", "hold"),
    (r"(input|output|port_buffer)\d|scan_out_buffer_\d", "port"),
    (r"scan_lockup_", "lockup"),
    (r"remap\d", "rebuilt"),
    (r"ANTENNA_", "antenna"),
]
PHYSICAL_NAMES = [(r"TAP_", "tap"), (r"PHY_EDGE_ROW_", "row_end")]

# ASAP7 masters that each class may hold
BUFFER_MASTER = r"(BUF|INV|CKINVDC|HB\d)"
SEQUENTIAL_MASTER = r"(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)"
CLASS_MASTERS = {
    "clock_tree": BUFFER_MASTER, "repair": BUFFER_MASTER, "hold": BUFFER_MASTER, "port": BUFFER_MASTER,
    "lockup": r"(DHL|DLL)", "tap": r"TAPCELL", "row_end": r"TAPCELL",
}

UNIT_WRAPPERS = r".*_gate$"
SHARED = "(shared)"


class Unknown(Exception):
    pass


def read_cells(path):
    source, cells, nets = None, {}, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["cell"] and len(words) == 4:
                cells[words[1]] = (words[2], words[3])
            elif words[:1] == ["net"] and len(words) >= 3:
                nets.append((words[1], words[2:]))
            elif words[:1] == ["source"] and len(words) == 2 and number == 1:
                source = words[1]
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not cells or source is None:
        raise ValueError(f"{path}: no source line or no cells")
    return source, cells, nets


def is_fill(master, kind):
    return kind == "CORE_SPACER" or re.match(r"(FILLER|DECAP)", master) is not None


def classify(name, master, kind, synthesized, partitions):
    """Class of one cell that is not fill or decap."""
    if kind == "BLOCK":
        return "partition" if master in partitions else "sram"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie"
    if kind == "CORE_ANTENNACELL":
        return "antenna"
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        for pattern, group in PHYSICAL_NAMES:
            if re.match(pattern, name):
                return check_master(group, name, master)
        raise Unknown(f"{name} ({master}, {kind}): a tap or row end of unknown name")
    if name in synthesized:
        if re.match(r"ICG", master):
            return "clock_gate"
        if re.match(SEQUENTIAL_MASTER, master):
            return "register"
        return "logic"
    for pattern, group in FLOW_NAMES:
        if re.match(pattern, name):
            return check_master(group, name, master)
    raise Unknown(f"{name} ({master}, {kind}): not in the synthesized netlist and of no known prefix")


def check_master(group, name, master):
    expected = CLASS_MASTERS.get(group)
    if group == "rebuilt" and re.match(SEQUENTIAL_MASTER, master):
        raise Unknown(f"{name}: a register master {master} among rebuilt logic")
    if expected and not re.match(expected, master):
        raise Unknown(f"{name}: master {master} does not fit the class {LABELS[group]}")
    return group


def count_classes(cells, synthesized, partitions):
    classes, fill, failures = {}, 0, []
    for name, (master, kind) in cells.items():
        if is_fill(master, kind):
            fill += 1
            continue
        try:
            classes[name] = classify(name, master, kind, synthesized, partitions)
        except Unknown as error:
            failures.append(str(error))
    return classes, fill, failures


def is_slvt(master):
    return master.endswith("_SL")


def unit_of(name):
    """Module instances that open the name, at most two levels (u_issue.u_matrix)."""
    parts = []
    for part in name.split(".")[:2]:
        if not part.startswith("u_") or re.match(UNIT_WRAPPERS, part):
            break
        parts.append(part)
    return ".".join(parts) or None


def attribute_units(classes, nets, synthesized):
    """Unit of each cell: from its name where synthesis kept one, else from the cells it feeds
    (nearest named loads, most common unit), else from the cells that feed it. A tie between
    units makes the cell shared."""
    units = {name: unit_of(name) for name in classes if name in synthesized}
    units = {name: unit for name, unit in units.items() if unit}
    named = set(units)
    drivers, loads = defaultdict(list), defaultdict(list)
    for driver, sinks in nets:
        for sink in sinks:
            if driver in classes and sink in classes:
                loads[driver].append(sink)
                drivers[sink].append(driver)

    # Back from the named cells through their drivers, then on through the loads of all
    for neighbours in (drivers, loads):
        front = set(units)
        while front:
            votes = defaultdict(Counter)
            for cell in front:
                for neighbour in neighbours[cell]:
                    if neighbour not in units:
                        votes[neighbour][units[cell]] += 1
            for cell, tally in votes.items():
                ranked = tally.most_common(2)
                units[cell] = SHARED if len(ranked) > 1 and ranked[0][1] == ranked[1][1] else ranked[0][0]
            front = set(votes)
    return units, named


def table(header, rows, total=None):
    """A reStructuredText simple table, first column left, the rest right."""
    lines = [header] + rows + ([total] if total else [])
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(header))]

    def format_row(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    text = [rule, format_row(header), rule] + [format_row(row) for row in rows]
    if total:
        text += ["-" * len(rule), format_row(total)]
    return "\n".join(text + [rule])


def number(value):
    return f"{value:,}"


def change(before, after):
    difference = after - before
    return f"{difference:+,}" if difference else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synthesized", required=True, help="cell list of the synthesized netlist")
    parser.add_argument("--placed", required=True, help="cell list of the routed database")
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--units", help="write the unit of each placed cell to this file")
    parser.add_argument("--output", required=True, help="tables, reStructuredText")
    arguments = parser.parse_args()

    synthesized_source, synthesized_cells, synthesized_nets = read_cells(arguments.synthesized)
    placed_source, placed_cells, placed_nets = read_cells(arguments.placed)
    synthesized = set(synthesized_cells)

    before, before_fill, failures = count_classes(synthesized_cells, synthesized, arguments.partition)
    after, after_fill, placed_failures = count_classes(placed_cells, synthesized, arguments.partition)
    failures += placed_failures
    if failures:
        for failure in failures[:20]:
            print(f"{arguments.level}: {failure}", file=sys.stderr)
        print(f"{arguments.level}: cells in no class: {len(failures)}", file=sys.stderr)
        return 1

    before_count = Counter(before.values())
    after_count = Counter(after.values())
    slvt = Counter(group for name, group in after.items() if is_slvt(placed_cells[name][0]))
    out = [f"Cells of {arguments.level}", "=" * (9 + len(arguments.level)), ""]
    out.append(textwrap.fill(f"Synthesized: ``{synthesized_source}``. Placed: ``{placed_source}``. Fill "
                             f"and decap cells are left out ({number(before_fill)} synthesized, "
                             f"{number(after_fill)} placed).", 100))
    out.append("")
    rows = [[LABELS[group], number(before_count[group]), number(after_count[group]),
             change(before_count[group], after_count[group]), number(slvt[group])]
            for group, _ in CLASSES if before_count[group] or after_count[group]]
    total = ["Total", number(len(before)), number(len(after)), change(len(before), len(after)),
             number(sum(slvt.values()))]
    out.append(table(["Class", "Synthesized", "Placed", "Change", "SLVT"], rows, total))

    # SLVT share among the standard cells, taps and row ends left out
    counted = [name for name, group in after.items() if group not in ("tap", "row_end", "sram", "partition")]
    counted_before = [name for name, group in before.items() if group not in ("tap", "row_end", "sram", "partition")]
    slvt_cells = sum(is_slvt(placed_cells[name][0]) for name in counted)
    out += ["", textwrap.fill(f"Standard cells without taps and row ends: {number(len(counted_before))} "
                              f"synthesized, {number(len(counted))} placed, of which {number(slvt_cells)} SLVT "
                              f"({100.0 * slvt_cells / len(counted):.1f}%).", 100)]

    if arguments.units:
        before_units, _ = attribute_units(before, synthesized_nets, synthesized)
        after_units, named = attribute_units(after, placed_nets, synthesized)
        physical = ("tap", "row_end")
        unit_names = sorted({*before_units.values(), *after_units.values()} - {SHARED}) + [SHARED]
        rows = []
        for unit in unit_names + [None]:
            synthesized_total = sum(1 for name, group in before.items()
                                    if group not in physical and before_units.get(name) == unit)
            members = [name for name, group in after.items() if group not in physical and after_units.get(name) == unit]
            if not synthesized_total and not members:
                continue
            rows.append([unit or "(no unit)", number(synthesized_total), number(len(members)),
                         number(sum(name in named for name in members)),
                         number(sum(name not in synthesized for name in members)),
                         number(sum(after[name] == "register" for name in members))])
        out += ["", f"Cells of {arguments.level} by unit", "-" * (17 + len(arguments.level)), ""]
        out.append(textwrap.fill(
            "A cell belongs to the unit that its name opens with (Named). A cell without one, a synthesized "
            "``_N_`` cell or a cell added in layout, goes with the nearest named cells that it feeds, or else "
            "with those that feed it, and where two units tie it is shared. The row of ``u_issue`` holds the "
            "cells of the issue stage outside its three submodules, and the row of a partition holds the "
            "partition and the cells that feed its inputs. Taps and row ends are left out.", 100))
        out.append("")
        out.append(table(["Unit", "Synthesized", "Placed", "Named", "Added in layout", "Registers"], rows))
        with open(arguments.units, "w") as stream:
            for name, group in sorted(after.items()):
                if group not in physical:
                    stream.write(f"{name} {after_units.get(name, '-')} {group}\n")

    text = "\n".join(out) + "\n"
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
