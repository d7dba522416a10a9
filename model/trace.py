#!/usr/bin/env python3
import argparse
import re
import sys

STEP = re.compile(r'^(Startstate \d+|Rule "([^"]+)"(, (.*))?) fired\.$')


def read_trace(lines):
    reason = None
    steps = []
    inside = False
    for number, line in enumerate(lines):
        line = line.rstrip("\n")
        if line.startswith("The following is the error trace"):
            inside = True
            reason = lines[number + 2].strip()
            continue
        if line.startswith("End of the error trace"):
            break
        if not inside:
            continue
        match = STEP.match(line)
        if match:
            name = match.group(2) or "start"
            steps.append((name, match.group(4) or "", {}))
        elif steps and ":" in line and not line.startswith("-"):
            key, value = line.split(":", 1)
            steps[-1][2][key.strip()] = value.strip()
    return reason, steps


def render(reason, steps, title):
    out = [f"# {title}", f"# violation: {reason}"]
    previous = {}
    cycle = 0
    for name, arguments, values in steps:
        changed = [f"{key}={value}" for key, value in values.items()
                   if previous.get(key) != value and not (key not in previous and value == "Undefined")]
        if name == "cycle":
            label = f"cycle {cycle} p{previous.get('phase', '0')} {arguments}"
            cycle += 1
        else:
            label = f"{name} {arguments}".strip()
        out.append(label)
        if changed:
            out.append("    " + " ".join(changed))
        previous = values
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    with open(args.log) as handle:
        lines = handle.readlines()
    reason, steps = read_trace(lines)
    if reason is None or not steps:
        print(f"{args.log}: no counterexample in the log", file=sys.stderr)
        return 1
    sys.stdout.write(render(reason, steps, args.title))
    return 0


if __name__ == "__main__":
    sys.exit(main())
