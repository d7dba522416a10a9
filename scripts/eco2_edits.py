#!/usr/bin/env python3
"""Write the cell and net edits of the register-port cut-off ECO for the routed 1.1 netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_edits import EcoError, Edits, Netlist, read_liberty, read_netlist, reset_branch  # noqa: E402

MASTER = {
    "inv": "INVx1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "and3": "AND3x1_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nand3": "NAND3x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
}
PORT = "u_register_port."
FLOP = PORT + "cut_off_q$_SDFF_PP0_"


class CutOffEdits(Edits):
    def gate(self, kind, name, inputs, near):
        pins = dict(zip("ABC", inputs)) if kind != "inv" else {"A": inputs[0]}
        output = self.net(name + "_y")
        pins["Y"] = output
        self.place(MASTER[kind], name, pins, near)
        return output

    def place(self, master, name, pins, near):
        text = " ".join("%s {%s}" % (pin, net) for pin, net in pins.items())
        self.lines.append("eco_cell %s {%s} {%s} {%s}" % (master, name, text, near))
        self.cells += 1


def request_sync(netlist, edits, near):
    """The synchronized request level, from an inverter that already serves it if there is one."""
    qn = netlist.qn(PORT + "u_request_sync.stage2")
    for instance, pin in netlist.loads.get(qn, []):
        if netlist.kind(instance).startswith("INV"):
            return netlist.pin_net(instance, "Y")
    return edits.gate("inv", "eco2_request_sync", [qn], near)


def cut_off(netlist, edits, report):
    """The cut-off mark and the completion that raises no done level.

    The old next state is DONE from DECODE or WAIT_ARBITER exactly when the access
    completes and no reset is applied, and the old done level then rises, so the
    completion is taken from those nets themselves. A cut-off completion loads IDLE
    and keeps the done level.
    """
    done = netlist.register(PORT + "done_level_q")
    state = [netlist.register(PORT + "state_q[%d]" % bit) for bit in range(2)]
    for flop in [done] + state:
        if not flop.endswith("$_SDFFE_PP0P_"):
            raise EcoError("%s is not the synchronous-reset register that the edits expect" % flop)
    if FLOP.split("$")[0] in netlist.registers:
        raise EcoError("the netlist already holds %s" % FLOP)
    near = done

    reset, not_reset = reset_branch(netlist, PORT)
    if not_reset is None:
        not_reset = edits.gate("inv", "eco2_not_reset", [reset], near)

    old_next = [netlist.pin_net(flop, "D") for flop in state]
    old_done = netlist.pin_net(done, "D")
    state_qn = [netlist.qn(PORT + "state_q[%d]" % bit) for bit in range(2)]

    # DECODE (01) or WAIT_ARBITER (10)
    busy = edits.gate("xor2", "eco2_busy", state_qn, near)
    mark_qn = edits.net("eco2_cut_off_qn")
    level = request_sync(netlist, edits, near)
    cut = edits.gate("nand2", "eco2_cut", [mark_qn, level], near)

    # Each next-state bit is cleared when the other one says DONE, and the done level is
    # kept when it was low, so that the next-state nets pass one gate only.
    for bit, flop in enumerate(state):
        clear = edits.gate("nand3", "eco2_idle_%d" % bit, [busy, cut, old_next[1 - bit]], flop)
        new = edits.gate("and2", "eco2_next_state_%d" % bit, [old_next[bit], clear], flop)
        edits.move(flop, "D", new)
    hold = edits.gate("nand3", "eco2_done_hold", [busy, cut, netlist.qn(PORT + "done_level_q")], near)
    done_next = edits.gate("and2", "eco2_done_next", [old_done, hold], near)
    edits.move(done, "D", done_next)

    # the mark, on the clock and scan enable of the done level, after it in its chain
    mark_next = edits.gate("and3", "eco2_cut_off_next", [not_reset, busy, cut], near)
    edits.place(MASTER["flop"], FLOP, {"CLK": netlist.pin_net(near, "CLK"), "D": mark_next,
                                       "SE": netlist.pin_net(near, "SE"), "QN": mark_qn}, near)
    edits.chain(near, [FLOP])
    report.append("cut-off mark %s beside %s, clock %s" % (FLOP, near, netlist.pin_net(near, "CLK")))
    report.append("state next %s, done next %s, request level %s" % (" ".join(old_next), old_done, level))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    if not instances:
        raise EcoError("no instances in " + args.netlist)
    wanted = {kind for kind, _ in instances.values()} | set(MASTER.values())
    cells = read_liberty(args.liberty, wanted)
    netlist = Netlist(instances, cells)
    edits = CutOffEdits()
    report = []
    cut_off(netlist, edits, report)
    report.append("cells added %d, nets added %d" % (edits.cells, len(edits.nets)))
    with open(args.output, "w") as handle:
        handle.write("# generated by scripts/eco2_edits.py from %s\n" % args.netlist)
        handle.write("\n".join(edits.lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print("eco2_edits: " + str(error), file=sys.stderr)
        sys.exit(1)
