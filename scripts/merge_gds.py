#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of masters that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # every macro as an empty cell, filled from the GDS libraries below
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    used = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name, cell in used.items():
            if name in filled or not library.has_cell(name):
                continue
            cell.clear()
            cell.copy_tree(library.cell(name))
            filled.add(name)

    # masters with no layout; vias keep the shapes that the DEF reader drew
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(set(used) - filled):
        if not used[name].is_empty():
            continue
        if allowed and allowed.fullmatch(name):
            print(f"merge_gds: {name} has no layout and stays empty")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"merge_gds: {len(filled)} cells merged into {args.output}")


if __name__ == "__main__":
    main()
