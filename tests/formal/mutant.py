#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

LINE_TEXT = "WAIT_ARBITER: begin"
WAIT_ARBITER = ["0", "1"]


def run_yosys(script, log):
    with open(log, "w") as handle:
        done = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"mutant: yosys failed, see {log}")


def decode_cell(module, line):
    state = module["netnames"]["state_q"]["bits"]
    hold = module["netnames"]["cfg_request_q"]["bits"]
    selects = {bit for cell in module["cells"].values()
               if cell["type"] == "$pmux" and cell["connections"]["A"] == hold
               for bit in cell["connections"]["S"]}
    found = [name for name, cell in module["cells"].items()
             if cell["type"] == "$eq"
             and f"register_port.sv:{line}." in cell["attributes"].get("src", "")
             and cell["connections"]["A"] == state
             and cell["connections"]["B"] == WAIT_ARBITER
             and cell["connections"]["Y"][0] in selects]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--line", required=True, type=int)
    parser.add_argument("--bit", required=True, type=int, choices=(0, 1))
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    source = args.rtl / "register_port.sv"
    out = args.out.resolve()

    # the case item that the sign-off run names
    lines = source.read_text().splitlines()
    if not 0 < args.line <= len(lines) or lines[args.line - 1].strip() != LINE_TEXT:
        sys.exit(f"mutant: {source}:{args.line} is not '{LINE_TEXT}'")

    # elaboration as the mutant run reads the RTL
    run_yosys(f"read_slang --top register_port {args.rtl / 'sync_cell.sv'} {source}; "
              "proc; flatten; opt_expr -mux_undef -mux_bool; opt_clean; "
              f"write_rtlil {out / 'original.il'}; write_json {out / 'original.json'}",
              out / "original.log")
    original = json.loads((out / "original.json").read_text())["modules"]["register_port"]

    # the WAIT_ARBITER match that selects the next cfg_request_q
    found = decode_cell(original, args.line)
    if len(found) != 1:
        sys.exit(f"mutant: expected one WAIT_ARBITER decode of cfg_request_q at line {args.line}, found {len(found)}")
    cell = found[0]
    expected = list(original["cells"][cell]["connections"]["A"])
    if expected[args.bit] in ("0", "1"):
        sys.exit(f"mutant: state_q[{args.bit}] of {cell} is already constant")
    expected[args.bit] = "1"

    run_yosys(f"read_rtlil {out / 'original.il'}; "
              f"mutate -mode const1 -module register_port -cell {cell} -port A -portbit {args.bit}; "
              f"write_rtlil {out / 'mutant.il'}; write_json {out / 'mutant.json'}",
              out / "mutant.log")
    mutant = json.loads((out / "mutant.json").read_text())["modules"]["register_port"]

    # exactly that pin must now be tied high
    changed = [name for name in original["cells"]
               if mutant["cells"].get(name, {}).get("connections") != original["cells"][name]["connections"]]
    if (mutant["cells"].keys() != original["cells"].keys() or changed != [cell]
            or mutant["cells"][cell]["connections"]["A"] != expected):
        sys.exit(f"mutant: state_q[{args.bit}] of {cell} was not tied high alone")

    print(f"mutant: state_q[{args.bit}] stuck at 1 in {cell} (register_port.sv:{args.line}), in the logic of cfg_request_q")
    return 0


if __name__ == "__main__":
    sys.exit(main())
