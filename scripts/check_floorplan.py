#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

SENSOR_MASTER = "thermal_sensor"
SRAM_MASTER = "fakeregfile_128x64"
SENSOR_CENTRE_LIMIT = 25.0
ARBITER_DISTANCE_LIMIT = 40.0


def read_settings(paths):
    # a later file overrides an earlier one, as make reads them
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^\s*([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(
            r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(
                r"-\s+(\S+)\s+(\S+)(?:[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+))?[^;]*;",
                section):
            name, master, status, x, y, orient = match.groups()
            placed = None if status is None else (float(x) / self.units, float(y) / self.units)
            self.components[self.plain(name)] = (master, placed, orient)
        self.pins = {}
        section = self.section(text, "PINS")
        for block in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
            if not match:
                continue
            layer = re.search(r"LAYER\s+(\S+)", block)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", block)
            self.pins[self.plain(match.group(1))] = (
                layer.group(1) if layer else None,
                (float(place.group(2)) / self.units, float(place.group(3)) / self.units) if place else None,
                "SPECIAL" in block)
        self.nets = {}
        section = self.section(text, "NETS")
        for block in section.split(";"):
            match = re.search(r"-\s+(\S+)", block)
            if not match:
                continue
            connections = [(self.plain(inst), pin) for inst, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])]
            layers = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", block)
            self.nets[self.plain(match.group(1))] = (connections, layers)
        self.blockages = []
        section = self.section(text, "BLOCKAGES")
        for block in section.split(";"):
            rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
            if not rect:
                continue
            box = [float(v) / self.units for v in rect.groups()]
            layer = re.search(r"LAYER\s+(\S+)", block)
            kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in block else None)
            self.blockages.append((kind, box))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def plain(name):
        return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-order", help="layout whose pin order and layers every edge must keep")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, directions = read_lefs(args.lef)
    layout = Layout(args.def_file)
    failures = []
    figures = {}

    def fail(text):
        failures.append(text)

    def box_of(name):
        master, placed, orient = layout.components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [placed[0], placed[1], placed[0] + width, placed[1] + height]

    # outline and utilization
    die = layout.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = height / width
    figures["aspect"] = aspect
    fixed = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
    if abs(width - fixed[0]) > 0.001 or abs(height - fixed[1]) > 0.001:
        fail("outline is %.3f x %.3f um, not the fixed outline %.3f x %.3f um" % (width, height, fixed[0], fixed[1]))
    if abs(aspect - float(settings["CORE_ASPECT_RATIO"])) > 0.01:
        fail("outline is %.3f times as tall as wide, not %s" % (aspect, settings["CORE_ASPECT_RATIO"]))
    margin = float(settings["CORE_MARGIN"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    used = 0.0
    for name, (master, placed, orient) in layout.components.items():
        if master not in sizes:
            fail("%s has no LEF view (%s)" % (name, master))
            continue
        if placed is None:
            fail("%s is not placed" % name)
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * used / core_area
    figures["utilization_pct"] = utilization
    target = float(settings["CORE_UTILIZATION"])
    ceiling = float(settings["MAX_UTILIZATION"])
    if not target - 2.0 <= utilization <= ceiling:
        fail("utilization %.1f%% is outside %.0f%% to %.0f%%" % (utilization, target - 2, ceiling))

    # macros
    srams = sorted(name for name, (master, _, _) in layout.components.items() if master == SRAM_MASTER)
    sensors = [name for name, (master, _, _) in layout.components.items() if master == SENSOR_MASTER]
    if len(srams) != 16:
        fail("%d SRAMs, not 16" % len(srams))
    for name in srams:
        if layout.components[name][2] != "N":
            fail("SRAM %s is at %s, not R0 with its pins west" % (name, layout.components[name][2]))
    columns = sorted({round(box_of(name)[0], 1) for name in srams})
    rows = sorted({round(box_of(name)[1], 1) for name in srams})
    if len(columns) != 4 or len(rows) != 4:
        fail("SRAMs stand in %d columns and %d rows, not 4 and 4" % (len(columns), len(rows)))
    macro_boxes = [(name, box_of(name)) for name in srams + sensors]
    for index, (name, box) in enumerate(macro_boxes):
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail("macro %s lies outside the die" % name)
        for other, other_box in macro_boxes[index + 1:]:
            if overlaps(box, other_box):
                fail("macros %s and %s overlap" % (name, other))

    # each SRAM beside its own arbiter
    cells = defaultdict(list)
    for name, (master, placed, _) in layout.components.items():
        match = re.match(r"(.*?\[(\d+)\]\.u_arbiter)\.", name)
        if match and master not in (SRAM_MASTER,) and placed:
            cells[match.group(2)].append(placed)
    for name in srams:
        index = re.findall(r"\[(\d+)\]", name)[-1]
        if not cells[index]:
            fail("arbiter %s has no placed cells" % index)
            continue
        x = sum(p[0] for p in cells[index]) / len(cells[index])
        y = sum(p[1] for p in cells[index]) / len(cells[index])
        box = box_of(name)
        distance = math.hypot(x - box[0], y - (box[1] + box[3]) / 2)
        if distance > ARBITER_DISTANCE_LIMIT:
            fail("arbiter %s lies %.0f um from its SRAM" % (index, distance))

    # sensor keep-out
    if len(sensors) != 1:
        fail("%d sensors, not 1" % len(sensors))
    else:
        box = box_of(sensors[0])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        offset = math.hypot(centre[0] - (die[0] + die[2]) / 2, centre[1] - (die[1] + die[3]) / 2)
        figures["sensor_offset_um"] = offset
        if offset > SENSOR_CENTRE_LIMIT:
            fail("sensor centre lies %.1f um from the block centre" % offset)
        halo = float(settings["SENSOR_HALO"])
        keepout = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        if not any(kind == "PLACEMENT" and covers(rect, keepout) for kind, rect in layout.blockages):
            fail("no placement blockage covers the sensor halo")
        for layer in settings["SENSOR_BLOCKED_LAYERS"].split():
            if not any(kind == layer and covers(rect, keepout) for kind, rect in layout.blockages):
                fail("no %s routing blockage covers the sensor and its halo" % layer)
        for name, (master, placed, orient) in layout.components.items():
            if master in (SENSOR_MASTER,) or placed is None or master not in sizes:
                continue
            if overlaps(box_of(name), keepout):
                fail("cell %s lies in the sensor keep-out" % name)

    # pin sides and layers
    max_layer = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
    west = []
    for name, (layer, place, special) in layout.pins.items():
        if special:
            if layer != "M9":
                fail("supply pin %s is on %s, not M9" % (name, layer))
            continue
        if place is None:
            fail("pin %s is not placed" % name)
            continue
        if layer is None or int(layer.lstrip("M")) > max_layer:
            fail("pin %s is on %s, above %s" % (name, layer, settings["MAX_ROUTING_LAYER"]))
        x, y = place
        if name.startswith(("req_", "gnt_")):
            side = x <= die[0] + 0.5
            west.append((y, name))
        elif name.startswith("xbar_"):
            side = x >= die[2] - 0.5
        else:
            side = y <= die[1] + 0.5
        if not side:
            fail("pin %s is on the wrong edge" % name)
    last_port = -1
    for y, name in sorted(west):
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        port = bit // {"req_valid": 1, "req_ready": 1, "req_msg": 8, "gnt_link": 16}[name.split("[")[0]]
        if port < last_port:
            fail("west pins are not in port order at %s" % name)
            break
        last_port = port
    # pin order and layers along each edge, against a reference layout
    if args.pin_order:
        reference = Layout(args.pin_order)

        def edges(pins, outline):
            found = defaultdict(list)
            for name, (layer, place, special) in pins.items():
                if special or place is None:
                    continue
                x, y = place
                if x <= outline[0] + 0.5:
                    found["west"].append((y, name, layer))
                elif x >= outline[2] - 0.5:
                    found["east"].append((y, name, layer))
                elif y <= outline[1] + 0.5:
                    found["south"].append((x, name, layer))
                else:
                    found["north"].append((x, name, layer))
            return {edge: [(name, layer) for _, name, layer in sorted(pins)] for edge, pins in found.items()}

        ours = edges(layout.pins, die)
        theirs = edges(reference.pins, reference.die)
        for edge in sorted(set(ours) | set(theirs)):
            if ours.get(edge, []) != theirs.get(edge, []):
                fail("pins of the %s edge differ in order or layer from %s" % (edge, args.pin_order))
    for net, (connections, layers) in layout.nets.items():
        for layer in layers:
            if int(layer.lstrip("M")) > max_layer:
                fail("net %s is routed on %s" % (net, layer))
                break

    # scan chains
    loads = defaultdict(list)
    net_of = {}
    for net, (connections, _) in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    def driver(net):
        for inst, pin in layout.nets[net][0]:
            if inst == "PIN":
                if layout.pins.get(pin, (None, None, False))[1] is not None and not pin.startswith(("scan_out", "req_ready", "gnt_", "xbar_", "reg_ack", "reg_rdata")):
                    return ("PIN", pin)
                continue
            master = layout.components[inst][0]
            if directions[master].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = layout.components[source[0]][0]
            step = [pin for pin in ("CLK", "A") if pin in directions[master]]
            net = net_of.get((source[0], step[0])) if step else None
        return None

    scan_flops = {name for name, (master, _, _) in layout.components.items() if master.startswith("SDFH")}
    chained = set()
    lengths = []
    chains = int(settings["SCAN_CHAINS"])
    for chain in range(chains + 1):
        port_in = "scan_in[%d]" % chain
        net = next((n for n, (c, _) in layout.nets.items() if ("PIN", port_in) in c), None)
        order = []
        while net is not None:
            # repair may put buffers or delay cells between two links of a chain, so the trace looks through them
            following = []
            reach = [net]
            for _ in range(16):
                following = [inst for n in reach for inst, pin in loads[n] if pin == "SI"]
                if following:
                    break
                reach = [net_of.get((inst, "Y")) for n in reach for inst, pin in loads[n]
                         if inst != "PIN" and pin == "A" and layout.components[inst][0].startswith(("BUF", "INV", "HB"))]
                reach = [n for n in reach if n]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in chained:
                fail("chain %d loops at %s" % (chain, flop))
                break
            chained.add(flop)
            order.append(flop)
            net = net_of.get((flop, "QN"))
        ends = False
        reach = [net] if net is not None else []
        for _ in range(16):
            if any(("PIN", "scan_out[%d]" % chain) in layout.nets[n][0] for n in reach):
                ends = True
                break
            reach = [net_of.get((inst, "Y")) for n in reach for inst, pin in loads[n]
                     if inst != "PIN" and pin == "A" and layout.components[inst][0].startswith(("BUF", "HB"))]
            reach = [n for n in reach if n]
        if not order or not ends:
            fail("chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
            continue
        clock = settings["SCAN_CLOCK"] if chain < chains else settings["SCAN_REG_CLOCK"]
        wrong = [flop for flop in order if clock_root(flop) != clock]
        if wrong:
            fail("chain %d holds %d flops not on %s, such as %s" % (chain, len(wrong), clock, wrong[0]))
        pattern = settings["SCAN_EXCLUDE"].replace("*", ".*")
        if re.fullmatch(pattern, order[-1]):
            fail("chain %d ends on the synchronizer stage %s" % (chain, order[-1]))
        if chain < chains:
            lengths.append(len(order))
    if lengths and max(lengths) - min(lengths) > 1:
        fail("chains on %s are not balanced: %s" % (settings["SCAN_CLOCK"], lengths))
    missing = scan_flops - chained
    if missing:
        fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    figures["chain_lengths"] = lengths

    # scan enable tree
    enable = next((n for n, (c, _) in layout.nets.items() if ("PIN", settings["SCAN_ENABLE"]) in c), None)
    fanout = int(settings["SCAN_ENABLE_FANOUT"])
    if enable is None:
        fail("scan enable drives nothing")
    else:
        for net, connections in loads.items():
            sinks = [c for c in connections if c[0] != "PIN" and c != driver(net)]
            if (net == enable or net.startswith("scan_enable")) and len(sinks) > fanout:
                fail("scan enable net %s drives %d pins, over %d" % (net, len(sinks), fanout))

    for name, value in figures.items():
        print("%s: %s" % (name, ("%.2f" % value) if isinstance(value, float) else value))
    for text in failures:
        print("FAILED: %s" % text)
    print("floorplan check: %s" % ("FAILED (%d)" % len(failures) if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
