#!/usr/bin/env python3
"""Check the hand-off abstract, and tabulate the timing of the views loaded back."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

EDGE_TOLERANCE = 0.001


def read_abstract(path):
    macro = None
    pins = defaultdict(list)
    uses = {}
    obstructions = defaultdict(list)
    section = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = ("pin", words[1])
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "USE" and section and section[0] == "pin":
                uses[section[1]] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section:
                box = tuple(float(word) for word in words[1:5])
                if section[0] == "pin":
                    pins[section[1]].append((layer, box))
                else:
                    obstructions[layer].append(box)
            elif words[0] == "END" and section and len(words) > 1 and words[1] == section[1]:
                section = None
            elif words[0] == "END" and section and section[0] == "obs":
                section = None
    if macro is None or macro["size"] is None:
        sys.exit(f"abstract: {path} holds no macro with a size")
    return macro, pins, uses, obstructions


def sides_of(box, width, height):
    x1, y1, x2, y2 = box
    sides = set()
    if x1 <= EDGE_TOLERANCE:
        sides.add("west")
    if x2 >= width - EDGE_TOLERANCE:
        sides.add("east")
    if y1 <= EDGE_TOLERANCE:
        sides.add("south")
    if y2 >= height - EDGE_TOLERANCE:
        sides.add("north")
    return sides


def covers(boxes, width, height):
    # The outline is covered when every cell of the grid that the box edges
    # make lies inside one of the boxes.
    xs = sorted({0.0, width, *[value for box in boxes for value in (box[0], box[2]) if 0 < value < width]})
    ys = sorted({0.0, height, *[value for box in boxes for value in (box[1], box[3]) if 0 < value < height]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x = (x1 + x2) / 2
            y = (y1 + y2) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def check_abstract(args):
    macro, pins, uses, obstructions = read_abstract(args.lef)
    width, height = macro["size"]
    faults = []
    if args.size and (abs(width - args.size[0]) > EDGE_TOLERANCE or abs(height - args.size[1]) > EDGE_TOLERANCE):
        faults.append(f"outline {width} x {height} um, not {args.size[0]} x {args.size[1]} um")

    expected_side = {}
    for side in ("west", "east", "south"):
        for pattern in getattr(args, side):
            expected_side[pattern] = side
    supplies = dict(item.split(":") for item in args.supply)
    counts = defaultdict(int)
    for name, shapes in sorted(pins.items()):
        if name in supplies:
            layers = {layer for layer, _ in shapes}
            if layers != {supplies[name]}:
                faults.append(f"{name} is on {sorted(layers)}, not {supplies[name]}")
            if uses.get(name) not in ("POWER", "GROUND"):
                faults.append(f"{name} is no supply pin")
            continue
        side = next((side for pattern, side in expected_side.items() if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            faults.append(f"{name} belongs to no port group")
            continue
        for layer, box in shapes:
            if layer not in args.signal_layers:
                faults.append(f"{name} is on {layer}")
            if side not in sides_of(box, width, height):
                faults.append(f"{name} is not on the {side} edge ({box[0]}, {box[1]})")
        counts[side] += 1
    for name in supplies:
        if name not in pins:
            faults.append(f"no {name} pin")

    # ports of the west edge in port order from the south
    centres = defaultdict(list)
    for name, shapes in pins.items():
        match = re.fullmatch(r"(req_valid|req_ready|req_msg|gnt_link)\[(\d+)\]", name)
        if match:
            width_of = {"req_valid": 1, "req_ready": 1, "req_msg": 8, "gnt_link": 16}[match.group(1)]
            port = int(match.group(2)) // width_of
            centres[port].extend((box[1] + box[3]) / 2 for _, box in shapes)
    ports = sorted(centres)
    for lower, upper in zip(ports, ports[1:]):
        if max(centres[lower]) > min(centres[upper]):
            faults.append(f"west pins of port {lower} reach above those of port {upper}")

    for layer in args.signal_layers:
        if not covers(obstructions.get(layer, []), width, height):
            faults.append(f"the obstructions on {layer} leave part of the outline open")

    print(f"abstract {macro['name']}: {width} x {height} um, "
          + ", ".join(f"{counts[side]} pins {side}" for side in ("west", "east", "south")))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("abstract PASS")


def read_reports(paths):
    figures = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("setup", "hold") and len(words) == 4:
                    figures[(words[0], words[1], words[2])] = float(words[3])
                elif words[0] == "arc" and len(words) == 5:
                    figures[("arc", words[1], words[2], words[3])] = float(words[4])
                elif words[0] == "insertion" and len(words) == 4:
                    figures[("insertion", words[1])] = (float(words[2]), float(words[3]))
    return figures


def check_timing(args):
    netlist = read_reports(args.netlist)
    top = read_reports(args.top)
    faults = []

    print("worst slack of the netlist with its parasitics and constraints (ps)")
    print(f"{'corner':8}{'mode':8}{'setup':>10}{'hold':>10}")
    for corner in args.corners:
        for mode in args.modes:
            row = []
            for check in ("setup", "hold"):
                value = netlist.get((check, corner, mode))
                if value is None:
                    faults.append(f"no {check} slack of the netlist at {corner} {mode}")
                    row.append("missing")
                    continue
                if value < 0:
                    faults.append(f"{check} slack {value} ps at {corner} {mode}")
                row.append(f"{value:.1f}")
            print(f"{corner:8}{mode:8}{row[0]:>10}{row[1]:>10}")

    print()
    print("trial top, worst slack of the connected paths with the block's models (ps)")
    for corner in args.corners:
        setup = top.get(("setup", corner, "top"))
        hold = top.get(("hold", corner, "top"))
        insertion = top.get(("insertion", corner))
        if setup is None or hold is None or insertion is None:
            faults.append(f"no trial top figures at {corner}")
            continue
        print(f"{corner:8}setup {setup:8.1f}  hold {hold:8.1f}  model insertion {insertion[0]:.1f} to {insertion[1]:.1f}")

    print()
    print("port figures, model in the trial top against the netlist (ps)")
    print(f"{'corner':8}{'port':18}{'check':7}{'model':>9}{'netlist':>9}{'diff':>8}")
    ports = sorted({key[2] for key in netlist if key[0] == "arc"} | {key[2] for key in top if key[0] == "arc"})
    if not ports:
        faults.append("no port figures")
    worst = 0.0
    for corner in args.corners:
        for port in ports:
            for delay in ("max", "min"):
                model = top.get(("arc", corner, port, delay))
                block = netlist.get(("arc", corner, port, delay))
                if model is None or block is None:
                    faults.append(f"no {delay} figure of {port} at {corner}")
                    continue
                difference = model - block
                worst = max(worst, abs(difference))
                print(f"{corner:8}{port:18}{delay:7}{model:9.1f}{block:9.1f}{difference:8.1f}")
    print(f"largest difference {worst:.1f} ps")
    if worst > args.tolerance:
        faults.append(f"model and netlist differ by {worst:.1f} ps, more than {args.tolerance} ps")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("timing PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract", help="pin sides and layers, supplies and obstructions of a LEF abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--size", nargs=2, type=float)
    abstract.add_argument("--west", nargs="+", default=[])
    abstract.add_argument("--east", nargs="+", default=[])
    abstract.add_argument("--south", nargs="+", default=[])
    abstract.add_argument("--signal-layers", nargs="+", required=True)
    abstract.add_argument("--supply", nargs="+", required=True, help="NET:LAYER")
    abstract.set_defaults(run=check_abstract)

    timing = commands.add_parser("timing", help="slack of the netlist and the port figures of the models")
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--modes", nargs="+", required=True)
    timing.add_argument("--netlist", nargs="+", required=True)
    timing.add_argument("--top", nargs="+", required=True)
    timing.add_argument("--tolerance", type=float, default=20.0)
    timing.set_defaults(run=check_timing)

    args = parser.parse_args()
    try:
        args.run(args)
    except OSError as error:
        sys.exit(f"{args.command}: {error}")


if __name__ == "__main__":
    main()
