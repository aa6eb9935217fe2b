#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 55.0
UTILIZATION_GROWTH = 10.0
CHANNEL_LIMIT_UM = 12.0
CLOCK_CORNER_UM = 20.0
TOP_ASPECT_LIMIT = 1.25
PARTITION_SOUTH_PINS = ("clk", "scan_en", "scan_in", "scan_out")
PARTITION_LANE_BUSES = {
    "pass_hit": 1, "pass_bank": 3, "pass_row": 9, "pass_byte_en": 4, "pass_data": 32,
    "rsp_lane_valid": 1, "rsp_lane_data": 32,
}
TOP_LANE_BUSES = {"req_addr": 40, "req_data": 32, "req_mask": 1, "wb_data": 32, "wb_mask": 1}
TOP_CENTRE_PINS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")
PARTITION_PLACES = {0: ("west", "south", "FN"), 1: ("west", "north", "FN"),
                    2: ("east", "north", "N"), 3: ("east", "south", "N")}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if name and layer and place and not (use and use.group(1) in ("POWER", "GROUND")):
            pins[name.group(1)] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = [(inst.replace("\\", ""), pin)
                                   for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return die, components, pins, nets


def bus_and_bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Design:
    def __init__(self, die, components, pins, nets, sizes, settings):
        self.die, self.components, self.pins, self.nets = die, components, pins, nets
        self.sizes, self.settings = sizes, settings
        self.failures = []
        self.net_of = {member: net for net, members in nets.items() for member in members}
        self.scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH")}

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)

    def master(self, inst):
        return self.components.get(inst, ("",))[0]

    def through_buffers(self, net):
        """Every (instance, pin) reached from a net, through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets[current]:
                found.append((inst, pin))
                if pin == "A" and self.master(inst).startswith(("BUF", "INV", "HB")):
                    pending.append(self.net_of.get((inst, "Y")))
        return found

    def driver_through_buffers(self, net):
        """The instance that drives a net, looking back through buffers and inverters."""
        while net is not None:
            drivers = [inst for inst, pin in self.nets[net] if pin in ("Y", "Q", "QN") or (inst != "PIN" and
                       self.master(inst) == "bank_partition" and pin.startswith(("scan_out", "rsp_")))]
            if not drivers:
                return None
            if not self.master(drivers[0]).startswith(("BUF", "INV", "HB")):
                return drivers[0]
            net = self.net_of.get((drivers[0], "A"))
        return None

    def trace_chain(self, chain, visited):
        """Flops from scan_in[chain] to its end, and the (instance, pin) where the chain leaves."""
        net = self.net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None:
            reached = self.through_buffers(net)
            following = [inst for inst, pin in reached if pin == "SI" and inst in self.scan_flops]
            if len(following) != 1:
                return length, reached
            flop = following[0]
            if flop in visited:
                self.failures.append(f"chain {chain} meets {flop} a second time")
                return length, []
            visited.add(flop)
            length += 1
            net = self.net_of.get((flop, "QN"))
        return length, []

    def blocked_by(self, boxes, skip):
        intruders = []
        for name, (master, status, x, y, orient) in self.components.items():
            if name in skip or master not in self.sizes:
                continue
            width, height = self.sizes[master]
            for x0, y0, x1, y1 in boxes:
                if x < x1 - 1e-3 and x + width > x0 + 1e-3 and y < y1 - 1e-3 and y + height > y0 + 1e-3:
                    intruders.append(name)
                    break
        return intruders

    def sram_channels(self, srams):
        channel = float(self.settings.get("SRAM_CHANNEL", "0"))
        self.check(channel > 0, "SRAM_CHANNEL is not set")
        boxes = []
        for name, (master, status, x, y, orient) in srams.items():
            width, height = self.sizes.get(master, (0.0, 0.0))
            self.check(orient == "N", f"{name} is {orient}, so its pins don't face west")
            self.check(status in ("FIXED", "FIRM"), f"{name} is {status}, not fixed")
            boxes.append((x - channel, y, x + width, y + height))
        return boxes


def check_partition(design, chains):
    check = design.check
    die_x0, die_y0, die_x1, die_y1 = design.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    settings, sizes, components = design.settings, design.sizes, design.components

    # Outline and layers
    check(abs(height / width - 2.0) < 0.01, f"die is {width:.2f} x {height:.2f} um, not twice as tall as wide")
    check(settings.get("MAX_ROUTING_LAYER") == "M6", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M6")
    for name, (layer, x, y) in design.pins.items():
        check(layer in ("M2", "M3", "M4", "M5", "M6"), f"pin {name} is on {layer}, above M6")

    # Utilization
    core_x0, core_y0, core_x1, core_y1 = [float(v) for v in settings.get("CORE_AREA", "0 0 0 0").split()]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    check(core_area > 0, "CORE_AREA is not set")
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    check(not missing, f"no size for {', '.join(missing[:5])}")
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values()
               if master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    utilization = 100.0 * used / core_area if core_area else 0.0
    low, high = UTILIZATION_TARGET - 5.0, UTILIZATION_TARGET + UTILIZATION_GROWTH
    check(low <= utilization <= high, f"utilization {utilization:.1f}% is outside {low:.0f} to {high:.0f}%")

    # SRAM columns and their channels
    srams = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
    check(len(srams) == 16, f"{len(srams)} SRAMs, not 16")
    columns = sorted({round(x, 3) for _, _, x, _, _ in srams.values()})
    check(len(columns) == 4, f"SRAMs stand in {len(columns)} columns, not 4")
    if columns:
        east = max(columns) + sizes.get(next(iter(srams.values()))[0], (0, 0))[0]
        check(core_x1 - east < 0.06, f"the east column ends {core_x1 - east:.2f} um short of the core edge")
    intruders = design.blocked_by(design.sram_channels(srams), srams)
    check(not intruders, f"{len(intruders)} cells in SRAM channels or on SRAMs, such as {', '.join(intruders[:3])}")

    # Pin sides and lane order
    lane_spans = defaultdict(list)
    for name, (layer, x, y) in design.pins.items():
        bus, bit = bus_and_bit(name)
        if bus in PARTITION_SOUTH_PINS:
            check(abs(y - die_y0) < 0.5 and x - die_x0 <= CLOCK_CORNER_UM,
                  f"{name} at ({x:.2f}, {y:.2f}) is not on the south edge within {CLOCK_CORNER_UM:.0f} um of the west corner")
        else:
            check(abs(x - die_x0) < 0.5, f"{name} at ({x:.2f}, {y:.2f}) is not on the west edge")
            check(layer in ("M4", "M6"), f"{name} is on {layer}, not M4 or M6")
        if bus in PARTITION_LANE_BUSES:
            lane_spans[bit // PARTITION_LANE_BUSES[bus]].append(y)
    lanes = sorted(lane_spans)
    for lane, following in zip(lanes, lanes[1:]):
        check(max(lane_spans[lane]) < min(lane_spans[following]), f"lane {lane} pins reach past the start of lane {following}")

    # Scan chains, each from its scan input to its scan output
    plain = [name for name, value in components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", value[0])]
    check(not plain, f"{len(plain)} flops without scan, such as {', '.join(plain[:3])}")
    visited = set()
    for chain in range(chains):
        length, leaves = design.trace_chain(chain, visited)
        check(length > 0 and ("PIN", f"scan_out[{chain}]") in leaves,
              f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        print(f"chain {chain}: {length} flops")
    check(visited == design.scan_flops, f"{len(design.scan_flops - visited)} scan flops are on no chain")

    print(f"die {width:.2f} x {height:.2f} um, utilization {utilization:.1f}%, {len(srams)} SRAMs in "
          f"{len(columns)} columns, {len(design.pins)} pins, {len(design.scan_flops)} scan flops")


def check_top(design, chains):
    check = design.check
    die_x0, die_y0, die_x1, die_y1 = design.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    settings, sizes, components = design.settings, design.sizes, design.components
    centre_x, centre_y = (die_x0 + die_x1) / 2, (die_y0 + die_y1) / 2

    # Outline and layers
    check(max(width, height) / min(width, height) <= TOP_ASPECT_LIMIT,
          f"die is {width:.2f} x {height:.2f} um, beyond an aspect ratio of {TOP_ASPECT_LIMIT}")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    for name, (layer, x, y) in design.pins.items():
        check(layer in ("M2", "M3", "M4", "M5", "M6", "M7"), f"pin {name} is on {layer}, above M7")

    # Partitions in their corners, and the channels around them
    partitions = {}
    for name, value in components.items():
        match = re.search(r"(\d+)$", name)
        if value[0] == "bank_partition" and match:
            partitions[int(match.group(1))] = (name, value)
    check(sorted(partitions) == [0, 1, 2, 3], f"partitions {sorted(partitions)}, not 0 to 3")
    boxes = {}
    for index, (name, (master, status, x, y, orient)) in partitions.items():
        part_width, part_height = sizes.get(master, (0.0, 0.0))
        boxes[index] = (x, y, x + part_width, y + part_height)
        side, end, orientation = PARTITION_PLACES.get(index, ("", "", ""))
        check(orient == orientation, f"{name} is {orient}, not {orientation}")
        check(status in ("FIXED", "FIRM"), f"{name} is {status}, not fixed")
        check((x + part_width / 2 < centre_x) == (side == "west") and (y + part_height / 2 < centre_y) == (end == "south"),
              f"{name} is not in the {end}-{side} corner")
        edge_gap = x - die_x0 if side == "west" else die_x1 - (x + part_width)
        end_gap = y - die_y0 if end == "south" else die_y1 - (y + part_height)
        check(0 <= edge_gap <= CHANNEL_LIMIT_UM and 0 <= end_gap <= CHANNEL_LIMIT_UM,
              f"{name} leaves {edge_gap:.2f} and {end_gap:.2f} um to the die edges")
    if len(boxes) == 4:
        for south, north in ((0, 1), (3, 2)):
            gap = boxes[north][1] - boxes[south][3]
            check(0 <= gap <= CHANNEL_LIMIT_UM, f"partitions {south} and {north} stand {gap:.2f} um apart")
        channel = float(settings.get("SPINE_CHANNEL", "0"))
        check(0 < channel <= CHANNEL_LIMIT_UM, f"SPINE_CHANNEL is {channel}, not over 0 and up to {CHANNEL_LIMIT_UM}")
        spine = boxes[2][0] - boxes[1][2] - 2 * channel
        check(abs(spine - float(settings.get("SPINE_WIDTH", "0"))) < 0.1,
              f"the spine is {spine:.2f} um wide, not the SPINE_WIDTH of {settings.get('SPINE_WIDTH')}")
        spine_x0, spine_x1 = boxes[1][2] + channel, boxes[2][0] - channel
    else:
        spine_x0, spine_x1 = die_x0, die_x1

    # Keep-outs: no cell on a partition or an SRAM, nor in front of an SRAM's pins
    srams = {name: value for name, value in components.items() if value[0].startswith("fake")}
    intruders = design.blocked_by(list(boxes.values()) + design.sram_channels(srams),
                                  set(srams) | {name for name, _ in partitions.values()})
    check(not intruders, f"{len(intruders)} cells on partitions, on SRAMs or in SRAM channels, such as {', '.join(intruders[:3])}")

    # Pin edges: request, writeback, clock, reset and scan south, L1 north, all across the spine
    lane_spans = defaultdict(list)
    for name, (layer, x, y) in design.pins.items():
        bus, bit = bus_and_bit(name)
        north = bus.startswith(("l1req_", "l1rsp_"))
        on_edge = abs(y - (die_y1 if north else die_y0)) < 0.5
        check(on_edge and spine_x0 <= x <= spine_x1,
              f"{name} at ({x:.2f}, {y:.2f}) is not on the spine's {'north' if north else 'south'} edge")
        if bus in TOP_LANE_BUSES:
            lane_spans[bit // TOP_LANE_BUSES[bus]].append(x)
        if bus in TOP_CENTRE_PINS:
            check(abs(x - centre_x) <= 0.1 * (spine_x1 - spine_x0), f"{name} is not at the centre of the south edge")
    lanes = sorted(lane_spans)
    for lane, following in zip(lanes, lanes[1:]):
        check(max(lane_spans[lane]) < min(lane_spans[following]), f"lane {lane} pins reach past the start of lane {following}")

    # Scan: our own segment, a lockup latch into partition 0, and a lockup latch between partitions
    plain = [name for name, value in components.items()
             if re.match(r"(DFF|DHL|DLL|SDFL)", value[0]) and not name.startswith("scan_lockup")]
    check(not plain, f"{len(plain)} flops without scan, such as {', '.join(plain[:3])}")
    visited = set()
    for chain in range(chains):
        length, leaves = design.trace_chain(chain, visited)
        latches = [inst for inst, pin in leaves if pin == "D" and design.master(inst).startswith("DLL")]
        first = partitions.get(0, ("u_partition_0",))[0]
        enters = any((first, f"scan_in[{chain}]") in design.through_buffers(design.net_of.get((latch, "Q")))
                     for latch in latches)
        check(length > 0 and enters, f"chain {chain} does not run from scan_in[{chain}] through a lockup latch into u_partition_0")
        print(f"chain {chain}: {length} flops in the top")
    check(visited == design.scan_flops, f"{len(design.scan_flops - visited)} scan flops are on no chain")
    for index in (1, 2, 3):
        if index not in partitions:
            continue
        name = partitions[index][0]
        for chain in range(chains):
            driver = design.driver_through_buffers(design.net_of.get((name, f"scan_in[{chain}]")))
            check(design.master(driver).startswith("DLL"), f"{name}/scan_in[{chain}] has no lockup latch before it")

    print(f"die {width:.2f} x {height:.2f} um, {len(partitions)} partitions, {len(srams)} SRAMs, "
          f"{len(design.pins)} pins, {len(design.scan_flops)} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    die, components, pins, nets = read_def(args.def_file)
    design = Design(die, components, pins, nets, read_lef_sizes(args.lef), read_settings(args.config))
    if any(value[0] == "bank_partition" for value in components.values()):
        check_top(design, args.chains)
    else:
        check_partition(design, args.chains)

    for failure in design.failures:
        print(f"FAIL: {failure}")
    print(f"floorplan check {'failed' if design.failures else 'passed'}: {len(design.failures)} failures")
    return 1 if design.failures else 0


if __name__ == "__main__":
    sys.exit(main())
