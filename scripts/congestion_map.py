#!/usr/bin/env python3
"""Draw the global router's congestion report over the block's macros as a PNG."""

import argparse
import re
import subprocess
import sys

SCALE = 3


def fail(text):
    print("congestion map: FAIL, %s" % text)
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(path), re.S | re.M):
            sizes[name] = (float(width), float(height))

    text = read(args.def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail("%s has no units or die area" % args.def_file)
    dbu = float(units.group(1))
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    macros = []
    for master, x, y in re.findall(r"^\s*- \S+ (fakeregfile_128x64|thermal_sensor) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)",
                                   text, re.M):
        w, h = sizes[master]
        macros.append((int(x) / dbu, int(y) / dbu, w, h))
    if not macros:
        fail("no macro placed in %s" % args.def_file)

    # overflow of each gcell edge, in tracks over the adjusted capacity
    report = read(args.report)
    entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if "violation type" in report and not entries:
        fail("no entry of %s could be read" % args.report)
    columns, rows = int(width * SCALE) + 1, int(height * SCALE) + 1
    grid = [[0] * columns for _ in range(rows)]
    total = 0
    for congestion, x0, y0, x1, y1 in entries:
        total += int(congestion)
        for row in range(int(float(y0) * SCALE), min(rows, int(float(y1) * SCALE) + 1)):
            for column in range(int(float(x0) * SCALE), min(columns, int(float(x1) * SCALE) + 1)):
                grid[row][column] += int(congestion)

    # black background, macros in grey, overflow from yellow to red
    pixels = [[(0, 0, 0)] * columns for _ in range(rows)]
    for x, y, w, h in macros:
        for row in range(int(y * SCALE), min(rows, int((y + h) * SCALE))):
            for column in range(int(x * SCALE), min(columns, int((x + w) * SCALE))):
                pixels[row][column] = (90, 90, 90)
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            if value:
                share = min(value, 8) / 8.0
                pixels[row][column] = (255, int(230 * (1 - share)), 0)
    image = b"P6 %d %d 255\n" % (columns, rows) + b"".join(
        bytes(channel for pixel in pixels[row] for channel in pixel) for row in reversed(range(rows)))
    result = subprocess.run(["convert", "ppm:-", args.output], input=image, capture_output=True)
    if result.returncode != 0:
        fail("convert: %s" % result.stderr.decode().strip())
    print("congestion map: %d gcell edges over the adjusted capacity by %d tracks, drawn to %s"
          % (len(entries), total, args.output))


if __name__ == "__main__":
    main()
