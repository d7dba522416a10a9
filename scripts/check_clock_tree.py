#!/usr/bin/env python3
"""Clock insertion delay and skew at every register and macro clock pin, by corner."""

import argparse
import concurrent.futures
import fnmatch
import os
import subprocess
import sys
import tempfile

SESSION = """\
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_def {def_file}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
set out [open {result} w]
foreach clock {{{clocks}}} {{
    set pins [all_registers -clock_pins -clock $clock]
    if {{$clock eq [lindex {{{clocks}}} 0]}} {{
        foreach name {{{macro_pins}}} {{
            lappend pins [get_pins $name]
        }}
    }}
    foreach pin [lsort -unique $pins] {{
        puts $out "$clock [get_full_name $pin] [get_property $pin arrival_max_rise]"
    }}
}}
close $out
"""


def measure(args, corner, libs, spef):
    for path in [args.def_file, args.sdc, spef, *libs, *args.lef]:
        if not os.path.isfile(path):
            raise RuntimeError(f"{corner}: cannot read {path}")
    with tempfile.TemporaryDirectory() as folder:
        result = os.path.join(folder, "arrivals.txt")
        script = os.path.join(folder, "session.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION.format(lefs=" ".join(args.lef), libs=" ".join(libs), def_file=args.def_file,
                                        sdc=args.sdc, spef=spef, result=result, clocks=" ".join(args.clock),
                                        macro_pins=" ".join(args.internal)))
        run = subprocess.run([args.openroad, "-no_splash", "-no_init", "-exit", script],
                             capture_output=True, text=True, timeout=args.timeout)
        if run.returncode != 0 or not os.path.isfile(result):
            raise RuntimeError(f"{corner}: timing session failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        arrivals = {}
        for line in open(result):
            clock, pin, value = line.split()
            if value in ("INF", "-INF", "NaN"):
                raise RuntimeError(f"{corner}: {pin} has no clock arrival")
            arrivals.setdefault(clock, {})[pin] = float(value)
    for clock in args.clock:
        if not arrivals.get(clock):
            raise RuntimeError(f"{corner}: no register clock pins on {clock}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SPEF", "LIBS"),
                        help="corner name, its SPEF and a space-separated list of its Liberty files")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--internal-latency", nargs="*", default=[], metavar="PIN=PS",
                        help="latency inside a macro behind its clock pin")
    parser.add_argument("--insertion-limit", type=float, required=True, help="ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    parser.add_argument("--show", nargs="*", default=[], metavar="PATTERN",
                        help="also print the insertion delay of the clock pins that match, which must exist")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    internal = {}
    for item in args.internal_latency:
        pin, value = item.split("=")
        internal[pin] = float(value)
    args.internal = list(internal)

    misses = []
    matched = set()
    print(f"{'corner':8} {'clock':8} {'pins':>6} {'earliest':>9} {'latest':>9} {'skew':>7}  latest pin")
    # one timing session a corner, side by side
    with concurrent.futures.ThreadPoolExecutor(len(args.corner)) as pool:
        jobs = [pool.submit(measure, args, name, libs.split(), spef) for name, spef, libs in args.corner]
    for (name, _, _), job in zip(args.corner, jobs):
        try:
            arrivals = job.result()
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"check_clock_tree: {error}")
            sys.exit(2)
        for clock, pins in arrivals.items():
            for pin, value in internal.items():
                if pin in pins:
                    pins[pin] = value + pins[pin]
            missing = [pin for pin in internal if clock == args.clock[0] and pin not in pins]
            if missing:
                print(f"check_clock_tree: {name}: {', '.join(missing)} not among the clock pins of {clock}")
                sys.exit(2)
            latest = max(pins, key=pins.get)
            earliest = min(pins, key=pins.get)
            skew = pins[latest] - pins[earliest]
            print(f"{name:8} {clock:8} {len(pins):6d} {pins[earliest]:9.1f} {pins[latest]:9.1f} {skew:7.1f}  {latest}")
            for pattern in args.show:
                shown = sorted(pin for pin in pins if fnmatch.fnmatchcase(pin, pattern))
                if shown:
                    matched.add((name, pattern))
                for pin in shown:
                    print(f"{name:8} {clock:8} {'':6} {'':9} {pins[pin]:9.1f} {'':7}  {pin}")
            if pins[latest] > args.insertion_limit:
                misses.append(f"{name} {clock}: insertion delay {pins[latest]:.1f} ps at {latest}")
            if skew > args.skew_limit:
                misses.append(f"{name} {clock}: skew {skew:.1f} ps from {earliest} to {latest}")
        for pattern in args.show:
            if (name, pattern) not in matched:
                print(f"check_clock_tree: {name}: no clock pin of {' or '.join(args.clock)} matches {pattern}")
                sys.exit(2)
    for miss in misses:
        print(f"MISS {miss}")
    print("check_clock_tree: " + ("FAILED" if misses else "passed"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
