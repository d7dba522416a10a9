#!/usr/bin/env python3
"""Hold a routed DEF to the layout targets that sign-off does not measure."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    return match.group(1)


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, classes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable("no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "cells": [], "pins": {}, "wires": []}

    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise Unreadable(f"component {name} is not placed")
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        layout["cells"].append((name, master, (x, y, x + width, y + height)))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable("no rows")
    layout["rows"] = rows
    layout["scale"] = scale

    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET.*?;", section(text, "PINS"), re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(0))
        if not place:
            raise Unreadable(f"pin {match.group(1)} is not placed")
        layout["pins"][match.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    for kind in ("NETS", "SPECIALNETS"):
        for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, kind), re.S | re.M):
            name = net.group(1)
            for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", net.group(2))[1:]:
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                if not words or not words[0].startswith("M"):
                    continue
                layer = words[0]
                points = []
                for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                    x = float(point.group(1)) / scale if point.group(1) != "*" else points[-1][0]
                    y = float(point.group(2)) / scale if point.group(2) != "*" else points[-1][1]
                    points.append((x, y))
                if not points:
                    continue
                layers = {layer}
                via = re.search(r"\)\s+(\w*VIA\w*|via\w*|\w+_\w+)\s*$", statement.strip())
                if via:
                    layers |= {f"M{digit}" for digit in re.findall(r"(\d)", via.group(1))[:2]}
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                layout["wires"].append((name, layers, (min(xs), min(ys), max(xs), max(ys))))
    return layout


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def port_of(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not match:
        return None, None
    bus, bit = match.group(1), int(match.group(2))
    width = {"req_valid": 1, "req_ready": 1, "req_msg": 8, "gnt_link": 16, "xbar_setting": 5}.get(bus)
    return bus, (bit // width if width else None)


def check_order(pins, names, axis, label, misses):
    groups = {}
    for name in names:
        _, port = port_of(name)
        groups.setdefault(port, []).append(pins[name][axis])
    spans = sorted((min(values), max(values), port) for port, values in groups.items())
    order = [port for _, _, port in spans]
    if order != sorted(order):
        misses.append(f"{label} ports are not in order along the edge: {order}")
    for (_, high, port), (low, _, other) in zip(spans, spans[1:]):
        if low <= high:
            misses.append(f"{label} ports {port} and {other} are interleaved")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sensor", default="u_sensor")
    parser.add_argument("--sensor-halo", type=float, required=True)
    parser.add_argument("--sensor-offset-limit", type=float, required=True, help="um from the block centre")
    parser.add_argument("--blocked-layers", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of cells")
    parser.add_argument("--utilization-limit", type=float, required=True, help="percent of the core")
    parser.add_argument("--physical", nargs="*", default=[], help="masters that are not logic (fill, taps)")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--clock-offset-limit", type=float, default=5.0, help="um from the middle of the south edge")
    args = parser.parse_args()

    try:
        sizes, classes = read_sizes(args.lef)
        layout = read_def(args.def_file, sizes)
    except (OSError, Unreadable, ValueError) as error:
        print(f"check_layout: cannot read the layout: {error}")
        sys.exit(2)

    misses = []
    figures = {}
    left, bottom, right, top = layout["die"]
    cells = layout["cells"]
    macros = [cell for cell in cells if classes.get(cell[1], "").startswith("BLOCK")]
    logic = [cell for cell in cells if cell not in macros and cell[1] not in args.physical]
    if not logic:
        print("check_layout: the layout has no standard cells")
        sys.exit(2)

    # vt mix
    slvt = sum(1 for cell in logic if cell[1].endswith("_SL"))
    figures["slvt_pct"] = 100.0 * slvt / len(logic)
    if figures["slvt_pct"] > args.slvt_limit:
        misses.append(f"SLVT is {figures['slvt_pct']:.1f}% of {len(logic)} cells")

    # utilization
    scale = layout["scale"]
    rows = [[int(value) for value in row] for row in layout["rows"]]
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows) / scale, heights[0] / scale,
            max(row[0] + row[2] * row[4] for row in rows) / scale, (heights[-1] + row_height) / scale)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    fill = [master for master in args.physical if "TAP" not in master]
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for _, master, box in cells if master not in fill)
    figures["utilization_pct"] = 100.0 * used / core_area
    if figures["utilization_pct"] > args.utilization_limit:
        misses.append(f"utilization is {figures['utilization_pct']:.1f}% of the core")

    # sensor place and keep-out
    sensor = [cell for cell in cells if cell[0] == args.sensor]
    if not sensor:
        print(f"check_layout: no instance {args.sensor}")
        sys.exit(2)
    box = sensor[0][2]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    offset = ((centre[0] - (left + right) / 2) ** 2 + (centre[1] - (bottom + top) / 2) ** 2) ** 0.5
    figures["sensor_offset_um"] = offset
    if offset > args.sensor_offset_limit:
        misses.append(f"the sensor centre is {offset:.1f} um from the block centre")
    halo = args.sensor_halo
    keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    intruders = [name for name, _, other in cells if name != args.sensor and overlaps(other, keepout)]
    figures["cells_in_sensor_halo"] = len(intruders)
    if intruders:
        misses.append(f"{len(intruders)} cells in the sensor keep-out, first {intruders[0]}")
    blocked = set(args.blocked_layers)
    crossing = [name for name, layers, extent in layout["wires"]
                if layers & blocked and overlaps((extent[0] - 0.02, extent[1] - 0.02, extent[2] + 0.02, extent[3] + 0.02),
                                                 keepout)]
    figures["wires_over_sensor"] = len(crossing)
    if crossing:
        misses.append(f"{len(crossing)} wires on {' '.join(sorted(blocked))} over the sensor keep-out, "
                      f"first on net {crossing[0]}")

    # pin sides and order
    pins = layout["pins"]
    sides = {}
    for name, (x, y) in pins.items():
        if abs(x - left) < 0.5:
            sides[name] = "west"
        elif abs(x - right) < 0.5:
            sides[name] = "east"
        elif abs(y - bottom) < 0.5:
            sides[name] = "south"
        elif abs(y - top) < 0.5:
            sides[name] = "north"
    for name in pins:
        wanted = "west" if re.match(r"(req|gnt)_", name) else "east" if name.startswith("xbar_") else "south"
        if name in ("VDD", "VSS", "VDDA"):
            continue
        if sides.get(name) != wanted:
            misses.append(f"pin {name} is on the {sides.get(name, 'inside')} side, not the {wanted}")
    west = [name for name in pins if re.match(r"(req|gnt)_", name)]
    east = [name for name in pins if name.startswith("xbar_")]
    if not west or not east or args.clock_port not in pins:
        print("check_layout: request, grant, crossbar or clock pins are missing")
        sys.exit(2)
    check_order(pins, west, 1, "west", misses)
    check_order(pins, east, 1, "east", misses)
    clock_offset = abs(pins[args.clock_port][0] - (left + right) / 2)
    if clock_offset > args.clock_offset_limit:
        misses.append(f"the clock pin is {clock_offset:.1f} um from the middle of the south edge")

    for name, value in figures.items():
        print(f"{name} {value:.2f}" if isinstance(value, float) else f"{name} {value}")
    for miss in misses:
        print(f"MISS {miss}")
    print("check_layout: " + ("FAILED" if misses else "passed"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
