#!/usr/bin/env python3
import argparse
import math


def strap_centres(low, high, offset, pitch):
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    return [offset + index * pitch for index in range(first, last + 1)]


def main():
    parser = argparse.ArgumentParser(description="Print the supply feed points of the bump grid as sign-off sources.")
    parser.add_argument("die_width", type=float)
    parser.add_argument("die_height", type=float)
    parser.add_argument("--bump-pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--strap-pitch", type=float, default=8.0)
    parser.add_argument("--vdd-offset", type=float, default=2.0)
    parser.add_argument("--vss-offset", type=float, default=6.0)
    parser.add_argument("--points", type=int, default=3)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    # grid centred on the die, whose centre site carries the VDDA bump above the sensor
    centre_x = args.die_width / 2.0
    centre_y = args.die_height / 2.0
    half = args.pad / 2.0
    reach_x = math.floor((centre_x - half) / args.bump_pitch)
    reach_y = math.floor((centre_y - half) / args.bump_pitch)
    offsets = {"VDD": args.vdd_offset, "VSS": args.vss_offset}
    sources = {"VDD": [], "VSS": [], "VDDA": []}
    step = args.pad / (args.points + 1)

    for column in range(-reach_x, reach_x + 1):
        for row in range(-reach_y, reach_y + 1):
            x = centre_x + column * args.bump_pitch
            y = centre_y + row * args.bump_pitch
            heights = [y - half + step * (index + 1) for index in range(args.points)]
            if column == 0 and row == 0:
                sources["VDDA"].extend((x, height) for height in heights)
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            for strap in strap_centres(x - half, x + half, offsets[net], args.strap_pitch):
                sources[net].extend((strap, height) for height in heights)

    print(f"# printed by flow/bumps.py {args.die_width:g} {args.die_height:g}")
    for net, points in sources.items():
        text = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
