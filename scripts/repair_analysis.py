#!/usr/bin/env python3
"""Sorts the repair buffers and hold cells of a routed level by the nets that they serve.

Each tree of repair and hold cells is followed from the net of its first driver that the layout
flow did not add (a register, logic, a macro, a partition or a port, seen through its port
buffer) to the cells that it finally feeds. The tree is classed by that driver and those sinks,
and its cells, routed wire by layer, sinks and driver-to-sink distance are summed by class.
"""

import argparse
import collections
import json
import math
import re
import sys

REPAIR = re.compile(r"(rebuffer|split|load_slew|max_cap|max_length|wire|fanout|repeater)\d")
HOLD = re.compile(r"hold\d")
PORT_BUFFER = re.compile(r"(input|output)\d")
SCAN_PINS = {"SI", "scan_in"}
DEF_ESCAPE = re.compile(r"\\(.)")


class AnalysisError(Exception):
    pass


def unescape(name):
    return DEF_ESCAPE.sub(r"\1", name)


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not directions:
        raise AnalysisError("no macro found in the LEF files")
    return directions


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Components, ports and nets with their connections and routed length by layer."""
    units = None
    components = {}
    ports = {}
    nets = {}
    section = None
    current = None
    statement = []

    def finish_net(text):
        body = text.strip()
        if not body.startswith("-"):
            return
        head, _, routing = body.partition("+ ROUTED")
        words = head.split()
        name = unescape(words[1])
        connections = [(unescape(inst), pin)
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        lengths = collections.Counter()
        for segment in re.split(r"\bNEW\b", routing):
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = POINT.findall(segment)
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None:
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        nets[name] = {"connections": connections,
                      "lengths": {layer: value / units for layer, value in lengths.items()}}

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS"):
                    section = "components"
                elif stripped.startswith("PINS"):
                    section = "pins"
                elif re.match(r"NETS\b", stripped):
                    section = "nets"
                continue
            ending = stripped.startswith("END ")
            if (ending or stripped.startswith("-")) and statement:
                text = " ".join(statement)
                if section == "nets":
                    finish_net(text)
                elif section == "components":
                    words = text.split()
                    placed = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(\d+)\s+(\d+)\s*\)", text)
                    location = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
                    components[unescape(words[1])] = (words[2], location)
                elif section == "pins":
                    words = text.split()
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    placed = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(\d+)\s+(\d+)\s*\)", text)
                    location = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
                    ports[unescape(words[1])] = (direction.group(1) if direction else None, location)
                statement = []
            if ending:
                section = None
                continue
            statement.append(stripped)
    if units is None or not components or not nets:
        raise AnalysisError(f"{path}: no units, components or nets read")
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-master", default="bank_partition")
    parser.add_argument("--json", help="write the trees and the summary here")
    parser.add_argument("--hold-cells", help="write the output pin of each hold cell here")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    components, ports, nets = read_def(args.def_file)
    print(f"read {len(components)} components, {len(ports)} ports, {len(nets)} nets")

    def is_added(inst):
        return bool(REPAIR.match(inst) or HOLD.match(inst))

    # Driver and sinks of each net
    driver_of = {}
    sinks_of = {}
    input_net = {}
    for name, net in nets.items():
        drivers, sinks = [], []
        for inst, pin in net["connections"]:
            if inst == "PIN":
                direction = (ports.get(pin) or (None, None))[0]
                (drivers if direction == "INPUT" else sinks).append(("PIN", pin))
                continue
            master = components.get(inst, (None, None))[0]
            if master is None:
                raise AnalysisError(f"net {name}: unknown instance {inst}")
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise AnalysisError(f"net {name}: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                drivers.append((inst, pin))
            else:
                sinks.append((inst, pin))
                if is_added(inst):
                    input_net[inst] = name
        driver_of[name] = drivers[0] if drivers else None
        sinks_of[name] = sinks
    output_net = {}
    for name, driver in driver_of.items():
        if driver and driver[0] != "PIN":
            output_net.setdefault(driver[0], name)

    def location(endpoint):
        inst, pin = endpoint
        if inst == "PIN":
            return (ports.get(pin) or (None, None))[1]
        return components[inst][1]

    def unit(endpoint):
        inst, pin = endpoint
        if inst == "PIN":
            return "port:" + re.sub(r"\[.*", "", pin)
        master = components[inst][0]
        if master == args.partition_master:
            return "partition"
        if PORT_BUFFER.match(inst):
            return "port buffer"
        return inst.split(".")[0] if "." in inst else "(top)"

    def root_of(net_name):
        """The net's driver, seen through port buffers to the port."""
        driver = driver_of.get(net_name)
        while driver and driver[0] != "PIN" and PORT_BUFFER.match(driver[0]) and driver[0] in input_net_all:
            driver = driver_of.get(input_net_all[driver[0]])
        return driver

    input_net_all = {}
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            if inst != "PIN" and PORT_BUFFER.match(inst):
                master = components[inst][0]
                if directions.get(master, {}).get(pin) == "INPUT":
                    input_net_all[inst] = name

    # Trees of added cells, from each net whose driver the flow did not add
    trees = []
    assigned = set()
    for name in nets:
        driver = driver_of.get(name)
        if driver and driver[0] != "PIN" and is_added(driver[0]):
            continue
        if not any(is_added(inst) for inst, _ in sinks_of[name]):
            continue
        repair = hold = 0
        kinds = collections.Counter()
        lengths = collections.Counter(nets[name]["lengths"])
        final_sinks = []
        tree_nets = [name]
        stack = [name]
        depth_stack = {name: 0}
        max_depth = 0
        while stack:
            current = stack.pop()
            for inst, pin in sinks_of[current]:
                if is_added(inst):
                    if inst in assigned:
                        raise AnalysisError(f"{inst} reached twice")
                    assigned.add(inst)
                    if HOLD.match(inst):
                        hold += 1
                    else:
                        repair += 1
                    kinds[re.match(r"[a-z_]+", inst).group(0)] += 1
                    following = output_net.get(inst)
                    if following:
                        lengths.update(nets[following]["lengths"])
                        tree_nets.append(following)
                        depth_stack[following] = depth_stack[current] + 1
                        max_depth = max(max_depth, depth_stack[following])
                        stack.append(following)
                else:
                    final_sinks.append((inst, pin))
        root = root_of(name)
        root_location = location(root) if root else None
        distance = 0.0
        for sink in final_sinks:
            where = location(sink)
            if root_location and where:
                distance = max(distance, abs(where[0] - root_location[0]) + abs(where[1] - root_location[1]))
        trees.append({"net": name, "root": root, "sinks": final_sinks, "repair": repair,
                      "hold": hold, "lengths": dict(lengths), "distance": distance,
                      "depth": max_depth, "kinds": dict(kinds), "nets": tree_nets})
    # Endpoints of each hold cell: the pins that it finally feeds
    def hold_endpoint(inst):
        seen = collections.Counter()
        stack = [output_net.get(inst)]
        while stack:
            current = stack.pop()
            if current is None:
                continue
            for sink_inst, pin in sinks_of[current]:
                if is_added(sink_inst):
                    stack.append(output_net.get(sink_inst))
                elif sink_inst == "PIN":
                    seen["port"] += 1
                elif components[sink_inst][0] == args.partition_master:
                    seen["partition pin"] += 1
                elif components[sink_inst][0].startswith("fake"):
                    seen["SRAM pin"] += 1
                elif pin == "SI":
                    seen["scan input"] += 1
                elif pin == "D":
                    seen["register data"] += 1
                else:
                    seen["logic"] += 1
        if len(seen) == 1:
            return next(iter(seen))
        return "mixed: " + ", ".join(sorted(seen))

    if args.hold_cells:
        with open(args.hold_cells, "w") as handle:
            for inst in sorted(components):
                if HOLD.match(inst):
                    master = components[inst][0]
                    outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
                    if len(outputs) != 1:
                        raise AnalysisError(f"hold cell {inst} ({master}) has no single output")
                    handle.write(f"{inst}/{outputs[0]}\n")

    missing = [inst for inst in components if is_added(inst) and inst not in assigned]
    if missing:
        raise AnalysisError(f"{len(missing)} added cells in no tree, such as {missing[:5]}")

    # Units of the registers, macros and ports that a tree's sinks lead to through logic
    sequential = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fake)")

    def endpoint_units(sinks, limit=3000):
        found = set()
        seen = set()
        stack = list(sinks)
        while stack and len(seen) < limit:
            inst, pin = stack.pop()
            if inst == "PIN":
                found.add("port:" + re.sub(r"\[.*", "", pin))
                continue
            if inst in seen:
                continue
            seen.add(inst)
            master = components[inst][0]
            if master == args.partition_master or sequential.match(master) or "." in inst:
                found.add(unit((inst, pin)))
                continue
            following = output_net.get(inst)
            if following:
                stack.extend(sinks_of[following])
        return found

    # Class of a tree
    def classify(tree):
        root = tree["root"]
        sinks = tree["sinks"]
        root_unit = unit(root) if root else "(none)"
        sink_units = {unit(sink) for sink in sinks}
        if sinks and all(pin in SCAN_PINS for _, pin in sinks):
            return "scan link"
        if root and root[0] != "PIN" and components[root[0]][0] == args.partition_master:
            if any(u.startswith("port:") for u in sink_units):
                return "partition to port"
            return "partition return"
        if "partition" in sink_units:
            if root_unit.startswith("port:"):
                return "port to partition"
            return "broadcast to partitions"
        if root_unit.startswith("port:"):
            return f"input {root_unit[5:]}"
        outputs = sorted(u[5:] for u in sink_units if u.startswith("port:"))
        if outputs:
            return "output " + outputs[0]
        if any(components[inst][0].startswith("fake") for inst, _ in sinks if inst != "PIN"):
            return "into SRAMs"
        if root and root[0] != "PIN" and components[root[0]][0].startswith("fake"):
            return "out of SRAMs"
        prefix = "fan-out of 32 or more" if len(sinks) >= 32 else "other"
        if root_unit == "(top)":
            # Logic that synthesis flattened: named by the registers that it leads to
            copies = {u for u in endpoint_units(sinks) if u not in ("(top)", "port buffer")}
            families = {re.sub(r"\[\d+\]", "", u) for u in copies}
            if len(families) == 1 and len(copies) > 1:
                return f"{prefix}, logic into several {families.pop()}"
            if len(copies) == 1:
                return f"{prefix}, logic into {copies.pop()}"
            if not copies:
                return f"{prefix}, logic into logic"
            return f"{prefix}, logic into several units"
        return f"{prefix}, {root_unit}"

    summary = collections.defaultdict(lambda: {"trees": 0, "repair": 0, "hold": 0, "sinks": 0,
                                               "wire": collections.Counter(), "distance": 0.0,
                                               "depth": 0})
    for tree in trees:
        tree["class"] = classify(tree)
        entry = summary[tree["class"]]
        entry["trees"] += 1
        entry["repair"] += tree["repair"]
        entry["hold"] += tree["hold"]
        entry["sinks"] += len(tree["sinks"])
        entry["wire"].update(tree["lengths"])
        entry["distance"] += tree["distance"]
        entry["depth"] = max(entry["depth"], tree["depth"])

    kinds_total = collections.defaultdict(collections.Counter)
    for tree in trees:
        kinds_total[tree["class"]].update(tree["kinds"])
    hold_classes = collections.Counter(hold_endpoint(inst) for inst in components if HOLD.match(inst))
    print("hold cells by what they feed: " + ", ".join(f"{name} {count}" for name, count in hold_classes.most_common()))
    print("added cells by name and class:")
    for name, counter in sorted(kinds_total.items(), key=lambda item: -sum(item[1].values()))[:15]:
        print(f"  {name[:44]:44s} " + " ".join(f"{kind} {count}" for kind, count in counter.most_common()))

    layers = sorted({layer for entry in summary.values() for layer in entry["wire"]})
    print(f"{len(trees)} trees, {sum(t['repair'] for t in trees)} repair and "
          f"{sum(t['hold'] for t in trees)} hold cells")
    header = f"{'class':44s} {'trees':>6s} {'repair':>7s} {'hold':>6s} {'sinks':>7s} {'mean um':>8s} " \
             + " ".join(f"{layer:>7s}" for layer in layers)
    print(header)
    for name, entry in sorted(summary.items(), key=lambda item: -(item[1]["repair"] + item[1]["hold"])):
        total = sum(entry["wire"].values()) or 1.0
        shares = " ".join(f"{100.0 * entry['wire'].get(layer, 0.0) / total:6.1f}%" for layer in layers)
        print(f"{name[:44]:44s} {entry['trees']:6d} {entry['repair']:7d} {entry['hold']:6d} "
              f"{entry['sinks']:7d} {entry['distance'] / entry['trees']:8.1f} {shares}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"trees": trees, "summary": {name: {**entry, "wire": dict(entry["wire"])}
                                                   for name, entry in summary.items()}},
                      handle)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except AnalysisError as error:
        print(f"repair_analysis: FAIL, {error}")
        sys.exit(1)
