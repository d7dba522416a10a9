"""Pairs of wires at the gaps of the short-edge rules, for signoff/rules/short_edges.drc.

    python3 tests/cases/short_edges_case.py write CASE.gds
    python3 tests/cases/short_edges_case.py check REPORT.lyrdb

'write' draws, for each rule, one pair of wires a database unit closer than the
rule allows and one pair exactly at the rule's gap, each pair far from the rest.
'check' reads the deck's report on that layout and fails unless every rule of
the deck is in the report and each flags exactly its one close pair.
"""

import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DBU = 0.00025  # um, as in the flow's GDS
TOP = "short_edges_case"
LAYERS = {"M2": 20, "M3": 30, "M8": 80, "M9": 90}


def nm(value):
    return round(value / 1000 / DBU)


def horizontal(x0, x1, y, width):
    """A wire from x0 to x1 (nm) with its centre line at y."""
    return db.Box(nm(x0), nm(y - width / 2), nm(x1), nm(y + width / 2))


def vertical(x, y0, y1, width):
    return db.Box(nm(x - width / 2), nm(y0), nm(x + width / 2), nm(y1))


def tip_to_side(gap, tip_width, length):
    """A horizontal wire whose end, tip_width long, faces the side of a vertical wire."""
    return [horizontal(-length, 0, 0, tip_width), vertical(gap + 20, -length / 2, length / 2, 40)]


def tip_to_tip(gap, first_width, second_width, length):
    """Two horizontal wires on one centre line, end to end."""
    return [horizontal(-length, 0, 0, first_width), horizontal(gap, gap + length, 0, second_width)]


# rule: (layer, shapes at a gap, the rule's gap in nm)
CASES = {
    "M2.S.2": ("M2", lambda gap: tip_to_side(gap, 18, 400), 25),
    "M2.S.3": ("M2", lambda gap: tip_to_tip(gap, 30, 30, 400), 27),
    "M2.S.4": ("M2", lambda gap: tip_to_tip(gap, 18, 18, 400), 31),
    "M2.S.5": ("M2", lambda gap: tip_to_tip(gap, 30, 18, 400), 31),
    "M3.S.2": ("M3", lambda gap: tip_to_side(gap, 18, 400), 25),
    "M3.S.3": ("M3", lambda gap: tip_to_tip(gap, 30, 30, 400), 27),
    "M3.S.4": ("M3", lambda gap: tip_to_tip(gap, 18, 18, 400), 31),
    "M3.S.5": ("M3", lambda gap: tip_to_tip(gap, 30, 18, 400), 31),
    "M8.S.2": ("M8", lambda gap: tip_to_side(gap, 40, 2000), 43),
    "M9.S.2": ("M9", lambda gap: tip_to_side(gap, 40, 2000), 43),
}
PITCH_UM = 10.0


def write(path):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(TOP)
    for row, (rule, (layer, shapes, gap)) in enumerate(CASES.items()):
        level = layout.layer(LAYERS[layer], 0)
        for column, at in enumerate((gap - DBU * 1000, gap)):
            move = db.Trans(nm(column * PITCH_UM * 1000), nm(row * PITCH_UM * 1000))
            for box in shapes(at):
                top.shapes(level).insert(box.transformed(move))
    layout.write(path)


def check(path):
    root = ElementTree.parse(path).getroot()
    if root.findtext("top-cell") != TOP:
        sys.exit(f"{path}: no report on {TOP}")
    rules = {entry.findtext("name") for entry in root.iterfind(".//categories/category")}
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        found[rule] = found.get(rule, 0) + 1
    faults = [f"{rule}: not in the report" for rule in sorted(set(CASES) - rules)]
    faults += [f"{rule}: a rule without a case" for rule in sorted(rules - set(CASES))]
    faults += [f"{rule}: {found.get(rule, 0)} markers, not 1" for rule in sorted(rules | set(CASES)) if found.get(rule, 0) != 1]
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"FAIL: {len(faults)} faults in {path}")
    print(f"PASS: each of the {len(CASES)} rules flags its close pair and not the pair at its gap")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    (write if sys.argv[1] == "write" else check)(sys.argv[2])
