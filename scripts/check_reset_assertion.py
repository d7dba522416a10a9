#!/usr/bin/env python3
"""Check that the assertion of the reg_clk copy of the clk reset reaches one register's data input within the bound."""

import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+)/(\w+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--decider", required=True, help="the one register whose data input the copy may reach")
    parser.add_argument("--held", nargs="*", default=[], help="registers that the copy holds in clear")
    parser.add_argument("--bound-ps", type=float, required=True)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print("reset assertion: FAIL, %s" % error)
        return 1
    copies = re.search(r"^copy outputs (\d+)$", text, re.M)
    if not copies or int(copies.group(1)) == 0:
        print("reset assertion: FAIL, no output of the copy u_clk_reset_copy in the database")
        return 1

    data = {}
    clears = {}
    for line in text.splitlines():
        match = ENDPOINT.match(line)
        if not match:
            continue
        register, pin, _, required, actual, slack, _ = match.groups()
        entry = (float(required), float(actual), float(slack))
        if pin == "RESETN":
            clears[register] = entry
        else:
            data.setdefault(register, entry)

    status = 0
    if args.decider not in data:
        print("reset assertion: FAIL, no timed path from rst_n through the copy to %s" % args.decider)
        status = 1
    others = sorted(set(data) - {args.decider} - set(args.held))
    for register in others:
        print("reset assertion: FAIL, the copy also reaches the data input of %s" % register)
        status = 1
    for register, (required, actual, slack) in sorted(data.items()) + sorted(clears.items()):
        # the required time is the bound less the register's setup or recovery time
        if not args.bound_ps - 100 <= required <= args.bound_ps + 50:
            print("reset assertion: FAIL, %s is held to %.1f ps, not to the %.0f ps bound" % (register, required,
                                                                                         args.bound_ps))
            status = 1
        if slack < 0:
            print("reset assertion: FAIL, %s misses the bound by %.1f ps" % (register, -slack))
            status = 1
        print("%-48s arrival %7.1f ps  required %7.1f ps  slack %7.1f ps" % (register, actual, required, slack))
    if not clears:
        print("reset assertion: FAIL, no path from rst_n to the copy's clear inputs")
        status = 1
    if status == 0:
        print("reset assertion: pass, the copy reaches the data input of %s alone, within %.0f ps" %
              (args.decider, args.bound_ps))
    return status


if __name__ == "__main__":
    sys.exit(main())
