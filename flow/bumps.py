#!/usr/bin/env python3
import argparse
import math


def main():
    parser = argparse.ArgumentParser(description="Print the supply feed points of the bump grid as sign-off sources.")
    parser.add_argument("die_width", type=float)
    parser.add_argument("die_height", type=float)
    parser.add_argument("--center", type=float, nargs=2, metavar=("X", "Y"),
                        help="the VDDA bump over the sensor (default: the die center)")
    parser.add_argument("--bump-pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--strap-offset", type=float, default=5.0)
    parser.add_argument("--points", type=int, default=3)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    center_x, center_y = args.center or (args.die_width / 2.0, args.die_height / 2.0)
    half = args.pad / 2.0
    west = math.floor((center_x - half) / args.bump_pitch)
    east = math.floor((args.die_width - center_x - half) / args.bump_pitch)
    south = math.floor((center_y - half) / args.bump_pitch)
    north = math.floor((args.die_height - center_y - half) / args.bump_pitch)
    step = args.pad / (args.points + 1)
    sources = {"VDD": [], "VSS": [], "VDDA": []}

    # VDD and VSS alternate along rows and columns. Each pad spans one M9 strap of either net,
    # offset to each side of the bump center, and is fed on its own net's strap.
    for column in range(-west, east + 1):
        for row in range(-south, north + 1):
            x = center_x + column * args.bump_pitch
            y = center_y + row * args.bump_pitch
            heights = [y - half + step * (index + 1) for index in range(args.points)]
            if column == 0 and row == 0:
                sources["VDDA"].extend((x, height) for height in heights)
            elif (column + row) % 2 == 0:
                sources["VDD"].extend((x + args.strap_offset, height) for height in heights)
            else:
                sources["VSS"].extend((x - args.strap_offset, height) for height in heights)

    print(f"# printed by flow/bumps.py {args.die_width:g} {args.die_height:g} --center {center_x:g} {center_y:g}")
    for net, points in sources.items():
        text = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
