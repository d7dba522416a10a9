#!/usr/bin/env python3
"""Standard-cell area of a placed or routed layout by cause, drive, floorplan region and unit."""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL = re.compile(r"(.*?)(x(?:p\d+|\d+(?:p\d+)?)f?)?(?:_ASAP7_75t_([A-Z]+))?$")
NAMED = [
    ("synthesized logic", r"_\d+_"),
    ("port buffers", r"(input|output)\d+"),
    ("hold buffers", r"hold\d+"),
    ("repair buffers", r"(rebuffer|split|wire|load_slew)\d+"),
    ("clock tree buffers", r"clkbuf_\S+|clkload\d+|clock_trunk_\d+"),
    ("scan buffers", r"scan_enable_\d+_\d+_buffer|scan_out_buffer_\d+"),
]
MASTERS = [("scan flops", ("SDF",)), ("other flops", ("DFF", "DHL", "DLL")), ("clock gates", ("ICG",))]
CLASSES = [label for label, _ in MASTERS + NAMED] + [
    "ECO cells", "spare cells", "tie cells", "taps and edge cells", "fill", "macros"]
NOT_LOGIC = {"scan flops", "other flops", "spare cells", "tie cells", "taps and edge cells", "fill", "macros"}
NOT_PLACED = ("fill", "macros")
SETTINGS = ["CORE_MARGIN", "WEST_BAND", "EAST_BAND", "REGISTER_FENCE_WIDTH", "MACRO_ROWS_HALO_X"]


def fail(message):
    sys.exit(f"area_account: {message}")


def lines_of(path):
    try:
        with open(path) as handle:
            yield from handle
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_lef(paths):
    masters, sites, name, site = {}, {}, None, None
    for path in paths:
        for line in lines_of(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name, site = (words[1], None) if words[0] == "MACRO" else (None, words[1])
                if name:
                    masters[name] = [0.0, 0.0, ""]
            elif words[:1] == ["CLASS"] and name and not masters[name][2]:
                masters[name][2] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and len(words) >= 4:
                if name:
                    masters[name][:2] = float(words[1]), float(words[3])
                elif site:
                    sites[site] = float(words[1]), float(words[3])
    return masters, sites


def read_def(path, masters):
    layout = {"dbu": 1000, "rows": [], "blockages": [], "components": [], "nets": []}
    section, statement, declared, closed = None, "", None, False
    for line in lines_of(path):
        text = line.strip()
        if section == "COMPONENTS":
            if text.startswith("END COMPONENTS"):
                section, closed = None, True
                continue
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{path}: unparsed line in COMPONENTS: {statement[:120]}")
            name, master, x, y, orient = match.groups()
            if master not in masters:
                fail(f"{path}: component {name} has master {master} with no LEF")
            layout["components"].append((name, master, int(x), int(y), orient))
            statement = ""
        elif section == "NETS":
            if text.startswith("END NETS"):
                section = None
            elif text.startswith("- ") or statement and text.startswith("("):
                statement = text if text.startswith("- ") else f"{statement} {text}"
                # connections end at the first option or at the semicolon
                if "+" in text.split() or text.endswith(";"):
                    layout["nets"].append(CONNECTION.findall(re.split(r"\s\+(?:\s|$)|;", statement)[0]))
                    statement = ""
        elif text.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            layout["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
        elif text.startswith("ROW "):
            words = text.split()
            layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif text.startswith("- PLACEMENT") and "RECT" in text:
            layout["blockages"].append(tuple(int(value) for value in re.findall(r"-?\d+", text)[:4]))
        elif text.startswith("COMPONENTS "):
            section, declared = "COMPONENTS", int(text.split()[1])
        elif text.startswith("NETS "):
            section = "NETS"
    count = len(layout["components"])
    if "die" not in layout:
        fail(f"{path}: no DIEAREA")
    if not closed:
        fail(f"{path}: COMPONENTS section is missing or has no END (truncated file?)")
    if count == 0:
        fail(f"{path}: COMPONENTS section is empty")
    if count != declared:
        fail(f"{path}: COMPONENTS declares {declared} components, {count} found")
    return layout


def classify(name, master, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macros"
    if lef_class.startswith("CORE SPACER"):
        return "fill"
    if "WELLTAP" in lef_class or name.startswith(("TAP_", "PHY_EDGE_ROW")):
        return "taps and edge cells"
    if name.startswith("spare_i"):
        return "spare cells"
    if re.match(r"eco\d+_", name):
        return "ECO cells"
    if lef_class.startswith(("CORE TIEHIGH", "CORE TIELOW")):
        return "tie cells"
    for label, prefixes in MASTERS:
        if master.startswith(prefixes):
            return label
    for label, pattern in NAMED:
        if re.fullmatch(pattern, name):
            return label
    return "unclassified " + re.split(r"[\d\\\[.]", name)[0] + "*"


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"g_output\[(\d+)\]\.u_(?:arbiter|fifo)\.", name)
    if match:
        return "arbiter", int(match.group(1))
    match = re.match(r"g_(?:input|link)\[(\d+)\]\.|gnt_link_q\[(\d+)\]", name)
    if match:
        return "input", int(match.group(1) or int(match.group(2)) // 16)
    if name.startswith(("u_crossbar.", "xbar_setting_q")):
        return "crossbar", -1
    return ("register port", -1) if name.startswith("u_register_port.") else ("other", -1)


def table(title, header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n\n{rule}")
    for index, row in enumerate(text):
        print("  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))
        if index == 0:
            print(rule)
    print(rule)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: LEF_FILES of the Makefile)")
    parser.add_argument("--settings", nargs="+", default=[os.path.join(REPOSITORY, "flow", "settings.mk")],
                        help="settings files, a later one overriding an earlier one")
    parser.add_argument("--synth", metavar="NETLIST", help="synthesized netlist to compare the masters with")
    options = parser.parse_args()

    # inputs
    lef_files = options.lef
    if not lef_files:
        result = subprocess.run(["make", "-s", "-f", "-", "lef_files"], cwd=REPOSITORY, capture_output=True, text=True,
                                input="include Makefile\nlef_files: ; @echo $(LEF_FILES)\n")
        lef_files = [os.path.join(REPOSITORY, path) for path in result.stdout.split()]
        if result.returncode or not lef_files:
            fail("no LEF files given and none found in the Makefile")
    masters, sites = read_lef(lef_files)
    settings = {}
    for path in options.settings:
        settings.update(re.findall(r"(?m)^[ \t]*(\w+)[ \t]*[?:]?=[ \t]*(.*?)[ \t]*$", "".join(lines_of(path))))
    if any(key not in settings for key in SETTINGS):
        fail(f"{' '.join(options.settings)} lack one of {' '.join(SETTINGS)}")
    layout = read_def(options.def_file, masters)
    dbu = layout["dbu"]
    area = {master: width * height for master, (width, height, _) in masters.items()}

    def size(master, orient="N"):
        width, height = (round(value * dbu) for value in masters[master][:2])
        return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)

    def tally(pairs):
        store = defaultdict(lambda: [0, 0.0])
        for key, master in pairs:
            store[key][0] += 1
            store[key][1] += area[master]
        return store

    cells = []
    for name, master, x, y, orient in layout["components"]:
        width, height = size(master, orient)
        cells.append((name, master, classify(name, master, masters[master][2]), x + width / 2, y + height / 2))
    print(f"layout {options.def_file}: {len(cells)} components")

    # cells by class
    classes = tally((label, master) for name, master, label, *_ in cells)
    count, placed = (sum(value[index] for label, value in classes.items() if label not in NOT_PLACED) for index in (0, 1))
    rows = [[label, number, f"{value:.1f}", "-" if label in NOT_PLACED else percent(value, placed)]
            for label, (number, value) in sorted(classes.items(), key=lambda item: (CLASSES + [item[0]]).index(item[0]))]
    table("Cells by class", ["Class", "Cells", "Area um2", "Share %"],
          rows + [["cells without fill and macros", count, f"{placed:.1f}", "100.0"]])
    margin, die = float(settings["CORE_MARGIN"]) * dbu, layout["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    print(f"\nutilization of the core ({core_area:.1f} um2): standard cells {percent(placed, core_area)}%,"
          f" less taps {percent(placed - classes['taps and edge cells'][1], core_area)}%,"
          f" with macros {percent(placed + classes['macros'][1], core_area)}%")

    # logic by drive and kind
    logic = [(master, label, *CELL.match(master).groups()) for name, master, label, *_ in cells if label not in NOT_LOGIC]
    groups = tally(((label, "xp" if (drive or "").startswith("xp") else "x1" if re.fullmatch(r"x1(p\d+)?", drive or "")
                     else "larger"), master) for master, label, kind, drive, _ in logic)
    labels = sorted({label for label, _ in groups}, key=lambda label: (CLASSES + [label]).index(label))
    for (label, group), value in list(groups.items()):
        for key in ((label, "all"), ("all logic", group), ("all logic", "all")):
            groups[key] = [groups[key][0] + value[0], groups[key][1] + value[1]]
    rows = [[label] + [cell for group in ("xp", "x1", "larger", "all") for cell in (groups[(label, group)][0],
                                                                                  f"{groups[(label, group)][1]:.1f}")]
            for label in labels + ["all logic"]]
    table("Logic by drive (flops, spares, ties, taps and fill left out)", ["Class", "xp cells", "xp um2", "x1 x1p cells",
          "x1 x1p um2", "Larger cells", "Larger um2", "Cells", "Area um2"], rows)
    kinds, flavors = tally((kind, master) for master, _, kind, *_ in logic), Counter((kind, vt) for _, _, kind, _, vt in logic)
    table("Largest logic kinds by area", ["Kind", "Cells", "Area um2", "L cells", "SL cells", "R cells"],
          [[kind, number, f"{value:.1f}"] + [flavors[(kind, flavor)] for flavor in ("L", "SL", "R")]
           for kind, (number, value) in sorted(kinds.items(), key=lambda item: -item[1][1])[:15]])

    # hold buffers by the sink at the end of their chain
    master_of = {name: master for name, master, *_ in cells}
    hold = {name for name, master, label, *_ in cells if label == "hold buffers"}
    sinks = {inst: [other for other in connections if other != (inst, pin)]
             for connections in layout["nets"] for inst, pin in connections if inst in hold and pin == "Y"}
    ends = {}

    def chain_end(buffer):
        if buffer not in ends:
            ends[buffer] = set()
            for inst, pin in sinks.get(buffer, []):
                ends[buffer] |= chain_end(inst) if inst in hold else {(inst, pin)}
        return ends[buffer]

    def sink_kind(inst, pin):
        master = master_of.get(inst, "")
        if inst == "PIN" or re.fullmatch(NAMED[1][1], inst):
            return "ports and port buffers"
        if master.startswith("fakeregfile_128x64"):
            return "SRAM input pins"
        if master.startswith(("SDF", "DFF")) and pin in ("SI", "D"):
            return "scan links (SI)" if pin == "SI" else "flop D pins"
        return "synthesized logic" if re.fullmatch(NAMED[0][1], inst) else "other"

    key_of, pins = {}, defaultdict(set)
    for buffer in hold:
        found = {sink_kind(*pin) for pin in chain_end(buffer)} or {"other"}
        key_of[buffer] = next(iter(found)) if len(found) == 1 else "mixed"
        pins[key_of[buffer]] |= chain_end(buffer)
    by_sink = tally((key, master_of[buffer]) for buffer, key in key_of.items())
    order = ["scan links (SI)", "SRAM input pins", "flop D pins", "ports and port buffers", "synthesized logic", "other", "mixed"]
    rows = [[key, by_sink[key][0], f"{by_sink[key][1]:.1f}", len(pins[key])] for key in order if key in by_sink]
    table("Hold buffers by the sink at the end of their chain", ["Sink", "Buffers", "Area um2", "Sink pins"],
          rows + [["all hold buffers", len(hold), f"{classes['hold buffers'][1]:.1f}", len(set().union(*pins.values()))]])

    # floorplan regions
    # Each SRAM row band takes half of the gap on each side, but all of the gap
    # towards the south and north strips and none of the sensor channel, which is
    # the widest gap. A channel is its column in the band less the register strip.
    srams = sorted((x, y, name) for name, master, x, y, _ in layout["components"] if master == "fakeregfile_128x64")
    if not srams:
        fail(f"{options.def_file}: no SRAM is placed")
    sram_width, sram_height = size("fakeregfile_128x64")
    west, east = core[0] + float(settings["WEST_BAND"]) * dbu, core[2] - float(settings["EAST_BAND"]) * dbu
    column_width = (east - west) / 4
    bottoms = sorted({y for _, y, _ in srams})
    gaps = list(zip(bottoms, bottoms[1:]))
    widest = max(gaps, key=lambda gap: gap[1] - gap[0], default=None)
    low, high = {bottoms[0]: bottoms[0]}, {bottoms[-1]: bottoms[-1] + sram_height}
    for lower, upper in gaps:
        high[lower], low[upper] = ((lower + sram_height, upper) if (lower, upper) == widest
                                   else ((lower + sram_height + upper) / 2,) * 2)
    fence, halo = float(settings["REGISTER_FENCE_WIDTH"]) * dbu, float(settings["MACRO_ROWS_HALO_X"]) * dbu
    channels, strips = [], []
    for x, y, name in srams:
        index = int(re.search(r"\[(\d+)\\?\]", name).group(1))
        left = west + (x + sram_width / 2 - west) // column_width * column_width
        strip = (x - halo - fence, y, x - halo, y + sram_height)
        strips.append((index, f"register strip {index}", strip, []))
        channels.append((index, f"channel {index}", (left, low[y], left + column_width, high[y]), [strip]))
    strips = [region[1:] for region in sorted(strips)]
    regions = [("west band", (core[0], core[1], west, core[3]), [])] + [region[1:] for region in sorted(channels)]
    regions += strips
    if widest:
        regions.append(("middle channel", (west, widest[0] + sram_height, east, widest[1]), []))
    regions += [("east band", (east, core[1], core[2], core[3]), []), ("south strip", (west, core[1], east, bottoms[0]), []),
                ("north strip", (west, bottoms[-1] + sram_height, east, core[3]), [])]
    obstacles = [(x, y, x + size(master, orient)[0], y + size(master, orient)[1])
                 for name, master, x, y, orient in layout["components"] if masters[master][2].startswith("BLOCK")]
    free_rows = []
    for site, x, y, steps, step in layout["rows"]:
        if site not in sites:
            fail(f"{options.def_file}: row site {site} has no LEF")
        top, intervals = y + round(sites[site][1] * dbu), [(x, x + steps * step)]
        for left, bottom, right, upper in obstacles + layout["blockages"]:
            if bottom < top and upper > y:
                intervals = [piece for start, end in intervals
                             for piece in ((start, min(end, left)), (max(start, right), end)) if piece[1] > piece[0]]
        free_rows.append((y, top, intervals))

    def free(box):
        left, bottom, right, top = box
        return sum(max(0, min(high, top) - max(low, bottom)) * sum(max(0, min(end, right) - max(start, left))
                                                                  for start, end in intervals)
                   for low, high, intervals in free_rows) / dbu ** 2

    occupied, region_of = defaultdict(float), {}
    for name, master, label, cx, cy in cells:
        if label not in NOT_PLACED:
            region_of[name] = next((label for label, (left, bottom, right, top), _ in strips + regions
                                    if left <= cx < right and bottom <= cy < top), "outside core")
            occupied[region_of[name]] += area[master]
    if occupied["outside core"]:
        regions.append(("outside core", (0, 0, 0, 0), []))
    rows = []
    for label, box, holes in regions + [("core", core, [])]:
        room = free(box) - sum(free(hole) for hole in holes)
        value = placed if label == "core" else occupied[label]
        rows.append([label, f"{room:.1f}", f"{value:.1f}", percent(value, room)])
    table("Regions of the floorplan (cells without fill, by cell centre)", ["Region", "Free rows um2", "Cells um2",
          "Density %"], rows)

    # flops by unit
    flops = [(unit_of(name), master, region_of[name]) for name, master, label, *_ in cells if label.endswith("flops")]
    units, places = tally((unit, master) for unit, master, _ in flops), Counter((unit, where) for unit, _, where in flops)
    rows = []
    for (unit, index), (number, value) in sorted(units.items()):
        share, where = max((places[((unit, index), where)], where) for where in set(region_of.values()))
        rows.append([f"{unit} {index}" if index >= 0 else unit, number, f"{value:.1f}", where, percent(share, number)])
    table("Flops by unit", ["Unit", "Flops", "Area um2", "Most in", "Share %"], rows)

    # masters against synthesis
    if not options.synth:
        return
    synthesized = {}
    for line in lines_of(options.synth):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            if match.group(1) not in masters:
                fail(f"{options.synth}: instance {match.group(2)} has master {match.group(1)} with no LEF")
            if not masters[match.group(1)][2].startswith("BLOCK"):
                synthesized[match.group(2).lstrip("\\")] = match.group(1)
    layout_masters = {name.replace("\\", ""): master for name, master, *_ in cells}
    changes = defaultdict(lambda: [0, 0.0])
    for name, before in synthesized.items():
        after = layout_masters.get(name)
        old, new = CELL.match(before).groups(), CELL.match(after or before).groups()
        if after is None or after == before:
            key = "removed by the layout" if after is None else "unchanged"
        elif old[0] != new[0]:
            key = "scan swap" if before.startswith("DFF") and after.startswith("SDF") else "other kind change"
        elif old[1] != new[1]:
            key = "drive up" if area[after] > area[before] else "drive down" if area[after] < area[before] else "drive, same area"
        else:
            key = f"Vt only, {old[2]} to {new[2]}"
        changes[key] = [changes[key][0] + 1, changes[key][1] + area.get(after, 0.0) - area[before]]
    order = ["unchanged", "scan swap", "other kind change", "drive up", "drive down", "drive, same area"]
    keys = order + sorted(set(changes) - set(order) - {"removed by the layout"}) + ["removed by the layout"]
    rows = [[key, changes[key][0], f"{changes[key][1]:+.1f}"] for key in keys if key in changes]
    total = sum(area[master] for master in synthesized.values())
    table(f"Masters against {options.synth}", ["Change", "Instances", "Area change um2"],
          rows + [["synthesized standard cells", len(synthesized), f"{total:.1f}"]])


if __name__ == "__main__":
    main()
