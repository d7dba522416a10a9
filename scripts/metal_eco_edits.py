#!/usr/bin/env python3
"""Write the edits of the metal-only rehearsal: the 1.4 change rebuilt from spares on a 1.5 database."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_edits import EcoError, read_netlist  # noqa: E402

BUFFERS = ("BUF", "HB")
OUTPUTS = ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK")


def words(text):
    """Split a line of Tcl into its words, a braced word taken as it stands."""
    result = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index == len(text):
                    raise EcoError("unbalanced braces in: " + text)
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            result.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            result.append(text[start:index])
    return result


def read_edits(path):
    cells = []
    moves = []
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            command, *arguments = words(line)
            if command == "eco_cell":
                master, name, pins, _ = arguments
                pin_words = words(pins)
                cells.append((master, name, dict(zip(pin_words[::2], pin_words[1::2]))))
            elif command == "eco_move":
                moves.append(tuple(arguments))
            elif command == "eco_chain":
                chains.append((arguments[0], words(arguments[1])))
            elif command != "eco_net":
                raise EcoError("unknown edit %s in %s" % (command, path))
    if not cells:
        raise EcoError("no cells in " + path)
    return cells, moves, chains


def connections(netlist, name, where):
    if name not in netlist:
        raise EcoError("%s holds no cell %s" % (where, name))
    return netlist[name]


def drivers(netlist):
    """The cell that drives each net, by the kit's output pin names."""
    driven = {}
    for name, (_, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driven[net] = name
    return driven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="edits of the functional ECO, from its patched RTL")
    parser.add_argument("--base-netlist", required=True, help="netlist that those edits were made on")
    parser.add_argument("--eco-netlist", required=True, help="final netlist of the functional ECO")
    parser.add_argument("--eco-start-cells", required=True, help="cells of the ECO's start database")
    parser.add_argument("--netlist", required=True, help="final netlist of the database to rehearse on")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, moves, chains = read_edits(args.edits)
    base = read_netlist(args.base_netlist)
    eco = read_netlist(args.eco_netlist)
    target = read_netlist(args.netlist)
    with open(args.eco_start_cells) as handle:
        start = {line.strip().replace("\\", "") for line in handle if line.strip()}

    # the ECO's cells: those of its edits and the buffers that its repair added
    added = sorted(name for name in eco if name not in start)
    names = [name for _, name, _ in cells]
    missing = [name for name in names if name not in added]
    if missing:
        raise EcoError("the ECO's netlist lacks the edited cells " + ", ".join(missing))
    repair = [name for name in added if name not in names]
    for name in repair:
        if not eco[name][0].startswith(BUFFERS):
            raise EcoError("the ECO's repair added %s (%s), which is not a buffer" % (name, eco[name][0]))
        if connections(target, name, args.netlist) != eco[name]:
            raise EcoError("%s differs on %s from the ECO's netlist" % (name, args.netlist))

    # connections that the edits give, with the scan chain and the moved loads
    expected = {name: (master, dict(pins)) for master, name, pins in cells}
    for after, flops in chains:
        link = connections(base, after, args.base_netlist)[1]["QN"]
        successors = [name for name, (_, pins) in base.items() if pins.get("SI") == link]
        if len(successors) != 1:
            raise EcoError("%s has %d scan successors in %s" % (after, len(successors), args.base_netlist))
        for flop in flops:
            expected[flop][1]["SI"] = link
            link = expected[flop][1]["QN"]
        moves.append((successors[0], "SI", link))

    # A load of an edited net may sit behind a repair buffer, and only a load may.
    driven = drivers(target)
    report = []

    def reaches(wanted, net):
        while net != wanted and driven.get(net) in repair:
            net = target[driven[net]][1]["A"]
        return net == wanted

    def misplaced(instance, pin, found, net):
        return EcoError("%s/%s is on %s in %s, the edits put it on %s" % (instance, pin, found, args.netlist, net))

    for name, (master, pins) in expected.items():
        kind, found = connections(target, name, args.netlist)
        if kind != master:
            raise EcoError("%s is %s on %s, the edit makes it %s" % (name, kind, args.netlist, master))
        if set(found) != set(pins):
            raise EcoError("%s has pins %s on %s, the edits %s" % (name, sorted(found), args.netlist, sorted(pins)))
        for pin, net in pins.items():
            if found[pin] == net:
                continue
            if driven.get(found[pin]) == name or not reaches(net, found[pin]):
                raise misplaced(name, pin, found[pin], net)
            report.append("%s/%s on %s, behind the repair's buffer of %s" % (name, pin, found[pin], net))
    for instance, pin, net in moves:
        found = connections(target, instance, args.netlist)[1].get(pin)
        if found is None or not reaches(net, found):
            raise misplaced(instance, pin, found, net)

    # every cell of the change rebuilt from spares, by its connections on the database
    lines = ["# generated by scripts/metal_eco_edits.py from %s and %s" % (args.edits, args.netlist)]
    for name in names + repair:
        kind, found = target[name]
        text = " ".join("%s {%s}" % (pin, net) for pin, net in found.items())
        lines.append("eco_cell %s {%s} {%s} {%s}" % (kind, name, text, name))
    report.append("%d cells of the edits and %d repair buffers (%s) match %s" % (
        len(names), len(repair), ", ".join(repair), args.netlist))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print("metal_eco_edits: " + str(error), file=sys.stderr)
        sys.exit(1)
