#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WIRING = {f"M{number}" for number in range(2, 8)} | {f"V{number}" for number in range(1, 7)}
PURPOSES = ("drawing", "pin", "label", "net", "blockage")

# The router's V1 via (VIA12 of the kit's technology LEF) draws its M1 bottom enclosure
# flush with the cut along x and 0.002 um beyond it along y, and the generated rail vias
# have none. The cut sized by 0.002 um both ways covers the enclosure of either direction.
V1_ENCLOSURE = 0.002

# A region and a placement blockage, read as the GDS merge reads a DEF, show which
# numbers the reader gives the layers that it makes for them.
PROBE_DEF = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( 1000 1000 ) ;
REGIONS 1 ;
    - probe ( 0 0 ) ( 500 500 ) ;
END REGIONS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 500 500 ) ;
END BLOCKAGES
END DESIGN
"""


class CheckError(Exception):
    pass


def split_name(words, separator=None):
    if separator and separator in words:
        base, purpose = words.split(separator, 1)
        return base, purpose.lower()
    words = words.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), "drawing"


def layer_table(lyt, lef_files):
    if not os.path.isfile(lyt):
        raise CheckError(f"no technology file {lyt}")
    technology = db.Technology()
    technology.load(lyt)
    lyp = os.path.join(os.path.dirname(os.path.abspath(lyt)), technology.layer_properties_file)
    if not os.path.isfile(lyp):
        raise CheckError(f"no layer properties {lyp}")

    # names of the layer properties, as "19 / 0 M1 drawing"
    table = {}
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
        if source and name.strip():
            table[(int(source.group(1)), int(source.group(2)))] = split_name(name)

    # the DEF reader's own map, then the layers that it numbers itself
    options = technology.load_layout_options
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        entry = re.fullmatch(r"\s*'?([^:']+?)'?\s*:\s*(\d+)/(\d+)\s*", line)
        if entry:
            table.setdefault((int(entry.group(2)), int(entry.group(3))), split_name(entry.group(1), "."))
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    made = {options.lefdef_config.placement_blockage_layer, options.lefdef_config.region_layer}
    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.def")
        with open(probe, "w") as stream:
            stream.write(PROBE_DEF.format(units=round(1 / technology.dbu)))
        layout = db.Layout()
        layout.dbu = technology.dbu
        layout.read(probe, options)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in made and info.layer >= 0:
            table.setdefault((info.layer, info.datatype), (info.name, "drawing"))
    return table


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout


def region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def texts(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return []
    found = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return sorted((text.string, text.x, text.y) for text in found.each())


def special_nets(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    design = None
    nets = {}
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                inside = words[:1] == ["SPECIALNETS"]
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            statement.extend(words)
            if line.rstrip().endswith(";"):
                if statement[0] != "-":
                    raise CheckError(f"{path}: special net statement {' '.join(statement[:4])}")
                nets[statement[1]] = statement
                statement = []
        else:
            raise CheckError(f"{path} has no complete SPECIALNETS section")
    return design, nets


def use_of(statement):
    for position in range(len(statement) - 2):
        if statement[position:position + 2] == ["+", "USE"]:
            return statement[position + 2]
    return "SIGNAL"


def area(found, dbu):
    return found.area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description="Layers of a metal-only fix against its start.")
    parser.add_argument("--before", required=True, help="GDS of the start")
    parser.add_argument("--after", required=True, help="GDS of the fix")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the GDS merge")
    args = parser.parse_args()

    start = time.time()
    failures = []
    try:
        check(args, failures)
    except Exception as error:
        print(f"metal-only: FAIL, {error}")
        sys.exit(1)
    print(f"metal-only: compared in {time.time() - start:.0f} s")
    if failures:
        print(f"metal-only: FAIL, {'; '.join(failures)}")
        sys.exit(1)
    print("metal-only: PASS")


def check(args, failures):
    table = layer_table(args.lyt, args.lef)
    before = read_gds(args.before)
    after = read_gds(args.after)
    if before.dbu != after.dbu:
        raise CheckError(f"database units {before.dbu} and {after.dbu} differ")
    if before.top_cell().name != after.top_cell().name:
        raise CheckError(f"top cells {before.top_cell().name} and {after.top_cell().name} differ")
    dbu = before.dbu

    # supply wiring from the DEFs, since the GDS carries no nets
    designs = []
    supplies = []
    before_nets = special_nets(args.before_def)
    after_nets = special_nets(args.after_def)
    for design, nets in (before_nets, after_nets):
        designs.append(design)
        supplies.append({name: statement for name, statement in nets.items()
                         if use_of(statement) in ("POWER", "GROUND")})
    if designs != [before.top_cell().name] * 2:
        raise CheckError(f"DEF designs {' and '.join(map(str, designs))} are not the GDS top cell {before.top_cell().name}")
    if not supplies[0]:
        raise CheckError(f"{args.before_def} has no supply net")
    names = sorted(set(supplies[0]) | set(supplies[1]))
    changed = [name for name in names if supplies[0].get(name) != supplies[1].get(name)]
    others = sorted((set(before_nets[1]) | set(after_nets[1])) - set(names))
    wires = sum(statement.count("NEW") + 1 for statement in supplies[0].values())
    if changed:
        print(f"supply {' '.join(names)}: special wiring of {' '.join(changed)} differs")
        failures.append(f"supply wiring of {' '.join(changed)} differs")
    else:
        print(f"supply {' '.join(names)}: special wiring same, {wires} wires and vias")
    if others:
        print(f"special nets not of a supply, not compared: {' '.join(others)}")

    # bottom enclosures of the V1 vias of both layouts
    v1 = [key for key, (base, purpose) in table.items() if (base, purpose) == ("V1", "drawing")]
    if len(v1) != 1:
        raise CheckError(f"the layer map names {len(v1)} V1 drawing layers")
    enclosure = round(V1_ENCLOSURE / dbu)
    enclosures = (region(before, v1[0]) + region(after, v1[0])).sized(enclosure)

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    for key in keys:
        number = f"{key[0]}/{key[1]}"
        if key not in table:
            print(f"{number:8} unknown layer, not in the kit's layer map")
            failures.append(f"layer {number} is not in the kit's layer map")
            continue
        base, purpose = table[key]
        label = base if purpose == "drawing" else f"{base} {purpose}"
        old = region(before, key)
        new = region(after, key)
        if texts(before, key) != texts(after, key):
            print(f"{number:8} {label}: texts differ")
            failures.append(f"{label} texts differ")
        if (base, purpose) == ("M1", "drawing"):
            difference = old ^ new
            outside = difference - enclosures
            line = f"{area(difference, dbu):.4f} um2 changed in {difference.count()} pieces, " \
                f"{area(outside, dbu):.4f} um2 in {outside.count()} pieces outside the V1 enclosures"
            print(f"{number:8} {label} (V1 enclosures only): {line}")
            if not outside.is_empty():
                failures.append(f"{label} differs outside the V1 enclosures")
        elif base in WIRING and purpose == "drawing":
            added = new - old
            removed = old - new
            print(f"{number:8} {label} (signal wiring): {area(added, dbu) + area(removed, dbu):.4f} um2 changed, "
                  f"{area(added, dbu):.4f} added in {added.count()} pieces, "
                  f"{area(removed, dbu):.4f} removed in {removed.count()} pieces")
        else:
            difference = old ^ new
            if difference.is_empty():
                print(f"{number:8} {label} (kept): same")
            else:
                print(f"{number:8} {label} (kept): {area(difference, dbu):.4f} um2 differs in {difference.count()} pieces")
                failures.append(f"{label} differs")


if __name__ == "__main__":
    main()
