#!/usr/bin/env python3
"""Size a die from a synthesized netlist by the outline rule of the block."""

import argparse
import math
import re
import sys


def fail(text):
    print("outline: FAIL, %s" % text)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error.strerror))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_settings(paths):
    settings = {}
    for path in paths:
        try:
            lines = open(path).readlines()
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error.strerror))
        for line in lines:
            match = re.match(r"^\s*([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def nearest(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.settings)
    try:
        netlist = open(args.netlist).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (args.netlist, error.strerror))

    # instances: a known master, a name, then the pin list
    cells = macros = 0.0
    count = flops = 0
    for master, _ in re.findall(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", netlist, re.M):
        if master == "module" or master not in sizes:
            continue
        width, height = sizes[master]
        if height > 0.3:
            macros += width * height
            continue
        # flops at the size of the scan twin that replaces them after the floorplan
        twin = re.match(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$", master)
        if twin:
            width, height = sizes["SDFHx%s_%s" % twin.groups()]
            flops += 1
        cells += width * height
        count += 1
    if count == 0:
        fail("no standard cell of the LEF files in %s" % args.netlist)

    utilization = float(settings["CORE_UTILIZATION"]) / 100
    aspect = float(settings["CORE_ASPECT_RATIO"])
    margin = float(settings["CORE_MARGIN"])
    grid_x = float(settings["PLACE_GRID_X"])
    grid_y = float(settings["PLACE_GRID_Y"])
    core = (cells + macros) / utilization
    core_width = math.sqrt(core / aspect)
    die_width = nearest(core_width + 2 * margin, grid_x)
    die_height = nearest(aspect * die_width, grid_y)
    print("outline: %d cells (%d flops as scan flops) %.0f um2, macros %.0f um2, total %.0f um2"
          % (count, flops, cells, macros, cells + macros))
    print("outline: core %.0f um2 at %.0f%%, width %.2f um; die %.3f x %.3f um (%.0f um2)"
          % (core, 100 * utilization, core_width, die_width, die_height, die_width * die_height))

    fixed = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
    if abs(fixed[0] - die_width) > 0.001 or abs(fixed[1] - die_height) > 0.001:
        fail("the settings give %.3f x %.3f um, the rule %.3f x %.3f um" % (fixed + (die_width, die_height)))
    print("outline: PASS, the settings' outline is the rule's")


if __name__ == "__main__":
    main()
