#!/usr/bin/env python3
"""Reach of the spare-cell islands of a routed block, and the mix against earlier ECO cells."""
import argparse
import re
import sys
from collections import Counter, defaultdict

# spare kinds that build each cell function of a fix
RECIPES = {
    "INV": ["INV"], "BUF": ["BUF"], "HB1": ["HB1"], "TIEHI": ["TIEHI"], "TIELO": ["TIELO"],
    "NAND2": ["NAND2"], "NOR2": ["NOR2"], "AOI21": ["AOI21"], "OAI21": ["OAI21"],
    "AOI22": ["AOI22"], "XOR2": ["XOR2"], "SDFH": ["SDFH"], "DFFASRHQN": ["DFFASRHQN"],
    "AND2": ["NAND2", "INV"], "OR2": ["NOR2", "INV"], "XNOR2": ["XOR2", "INV"],
    "AND3": ["NAND2", "NOR2", "INV"], "NAND3": ["NAND2", "NAND2", "INV"],
    "OR3": ["NOR2", "NAND2", "INV"], "AND4": ["NAND2", "NAND2", "NOR2"], "AO21": ["AOI21", "INV"],
}
SPARE = re.compile(r"spare_(i\d+)_")


def fail(message):
    print(f"spare reach: FAIL, {message}")
    sys.exit(1)


def kind_of(master):
    match = re.match(r"([A-Z0-9]+?)(x[0-9p]+f?)?_ASAP7", master)
    if not match:
        fail(f"cell {master} is not a kit cell")
    return match.group(1)


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "outputs": set()}
                    pin = None
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    masters[name]["block"] = True
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters[name]["outputs"].add(pin)
    return masters


def read_def(path, masters):
    units = None
    cells = {}
    connected = set()
    section = None
    net = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                if section == "nets" and net:
                    connected.update(connections(net))
                section = None
            elif section == "components" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    fail(f"unplaced or unread component line: {line.strip()}")
                master = words[2]
                if master not in masters or masters[master]["size"] is None:
                    fail(f"no LEF size for {master}")
                width, height = masters[master]["size"]
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                cells[words[1]] = (master, x + width / 2, y + height / 2)
            elif section == "nets":
                if words[0] == "-":
                    if net:
                        connected.update(connections(net))
                    net = line
                elif net and "+" not in net:
                    net += line
    if units is None or not cells:
        fail(f"{path} has no units or no components")
    return cells, connected


def connections(net):
    head = net.split("+")[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--physical", nargs="+", default=[])
    parser.add_argument("--kinds", nargs="+", required=True, help="cells that a whole island holds")
    parser.add_argument("--reach", type=float, required=True, help="um along x plus y")
    parser.add_argument("--spread", type=float, default=6.0, help="um from an island's centre to its farthest cell")
    parser.add_argument("--eco", nargs=3, action="append", default=[], metavar=("LABEL", "DEF", "START_CELLS"))
    args = parser.parse_args()

    masters = read_lef(args.lef)
    cells, connected = read_def(args.def_file, masters)

    # free spares by island and kind; a tie cell serves while its net is there
    islands = defaultdict(lambda: defaultdict(list))
    spare_count = Counter()
    logic = []
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if match:
            kind = kind_of(master)
            outputs = masters[master]["outputs"]
            used = any((name, pin) in connected for pin in outputs)
            if kind in ("TIEHI", "TIELO") or not used:
                islands[match.group(1)][master].append((x, y))
                spare_count[master] += 1
        elif not masters[master]["block"] and master not in args.physical:
            logic.append((name, x, y))
    complete = {island: kinds for island, kinds in islands.items() if all(kinds.get(k) for k in args.kinds)}
    print(f"islands: {len(islands)}, {len(complete)} with every kind; free spares and ties: {sum(spare_count.values())}")
    for master in sorted(spare_count):
        print(f"  {master:28s} {spare_count[master]}")
    if not complete:
        fail("no island holds every kind")

    # islands as places: the centre of their cells, every cell within --spread of it
    centres = {}
    for island, kinds in complete.items():
        points = [point for master_points in kinds.values() for point in master_points]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(distance(centre, point) for point in points)
        if spread > args.spread:
            print(f"island {island} at ({centre[0]:.2f}, {centre[1]:.2f}) spreads {spread:.2f} um, more than {args.spread:g}")
            continue
        centres[island] = centre
    print(f"compact islands: {len(centres)}")
    if not centres:
        fail("no island is compact")

    # reach of each cell: the nearest compact island with every kind
    order = sorted(centres.items(), key=lambda item: item[1])
    worst = (0.0, None)
    beyond = 0
    for name, x, y in logic:
        best = min(abs(x - cx) + abs(y - cy) for _, (cx, cy) in order)
        if best > args.reach:
            beyond += 1
        if best > worst[0]:
            worst = (best, (name, x, y))
    name, x, y = worst[1]
    print(f"cells: {len(logic)}; largest reach {worst[0]:.2f} um, at {name} ({x:.2f}, {y:.2f}); "
          f"{beyond} beyond {args.reach:g} um")

    # the cells of earlier ECOs against the free spares within reach
    misses = 0
    free = defaultdict(list)
    for kinds in islands.values():
        for master, points in kinds.items():
            free[kind_of(master)].extend(points)
    for label, eco_def, start_path in args.eco:
        with open(start_path) as handle:
            start = set(line.strip() for line in handle if line.strip())
        if not start:
            fail(f"{start_path} is empty")
        eco_cells, _ = read_def(eco_def, masters)
        added = [(name, master, x, y) for name, (master, x, y) in eco_cells.items()
                 if name not in start and master not in args.physical and not masters[master]["block"]]
        if not added:
            fail(f"the {label} ECO has no cells in {eco_def}")
        for name, master, x, y in sorted(added):
            recipe = RECIPES.get(kind_of(master))
            if recipe is None:
                fail(f"no spare recipe for {master} ({name})")
            farthest = 0.0
            for kind, count in Counter(recipe).items():
                reaches = sorted(distance((x, y), point) for point in free[kind])
                if len(reaches) < count:
                    fail(f"fewer than {count} free {kind} spares in the block")
                farthest = max(farthest, reaches[count - 1])
            status = "ok" if farthest <= args.reach else "beyond reach"
            if farthest > args.reach:
                misses += 1
            print(f"{label} {name} {master} ({x:.2f}, {y:.2f}): {'+'.join(recipe)} within {farthest:.2f} um, {status}")

        # the whole change from one set of spares, each cell taking the nearest still free
        taken = defaultdict(set)
        farthest = (0.0, "")
        for name, master, x, y in sorted(added):
            for kind in RECIPES[kind_of(master)]:
                if kind in ("TIEHI", "TIELO"):
                    continue
                choices = [(distance((x, y), point), index) for index, point in enumerate(free[kind])
                           if index not in taken[kind]]
                if not choices:
                    fail(f"the {label} ECO needs more free {kind} spares than the block holds")
                reach, index = min(choices)
                taken[kind].add(index)
                if reach > farthest[0]:
                    farthest = (reach, f"{kind} for {name}")
        used = sum(len(indices) for indices in taken.values())
        print(f"{label} ECO as a whole: {used} spares, the farthest {farthest[0]:.2f} um away ({farthest[1]})")

    if beyond or misses:
        fail(f"{beyond} cells and {misses} ECO cells beyond {args.reach:g} um")
    print(f"spare reach: PASS, every cell within {worst[0]:.2f} um of an island with every kind")


if __name__ == "__main__":
    main()
