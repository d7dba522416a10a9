#!/usr/bin/env python3
"""Static drop on one supply net, read from the sign-off run's voltage file."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--instance", nargs="+", required=True, help="instances whose supply pins are judged")
    args = parser.parse_args()

    try:
        with open(args.voltages, newline="") as stream:
            rows = list(csv.DictReader(stream))
        drops = []
        for row in rows:
            instance = row["Instance"].replace("\\", "")
            if instance in args.instance:
                drops.append((args.supply - float(row["Voltage"]), instance, row["X location"], row["Y location"]))
    except (OSError, KeyError, ValueError) as error:
        print(f"check_supply_drop: cannot read {args.voltages}: {error!r}")
        sys.exit(2)
    missing = set(args.instance) - {drop[1] for drop in drops}
    if missing:
        print(f"check_supply_drop: {args.voltages} has no voltage at {', '.join(sorted(missing))}")
        sys.exit(2)

    drop, instance, x, y = max(drops)
    share = 100.0 * drop / args.supply
    print(f"drop {drop * 1e3:.2f} mV ({share:.3f}%) at {instance} ({x}, {y}), limit {args.limit}%")
    if share > args.limit:
        print("check_supply_drop: FAILED")
        sys.exit(1)
    print("check_supply_drop: passed")


if __name__ == "__main__":
    main()
