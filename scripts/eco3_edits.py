#!/usr/bin/env python3
"""Write the cell and net edits of the clk reset copy ECO for a routed 1.2 netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_edits import Cone, EcoError, Edits, Netlist, port_buffer, read_liberty, read_netlist  # noqa: E402

MASTER = {
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "and3": "AND3x1_ASAP7_75t_L",
    "and4": "AND4x1_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "tie": "TIEHIx1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "clear_flop": "DFFASRHQNx1_ASAP7_75t_L",
}
PINS = {"inv": "A", "buf": "A", "and3": "ABC", "and4": "ABCD", "or2": "AB", "ao21": ("A1", "A2", "B")}
PORT = "u_register_port."
COPY = ["u_clk_reset_copy.stage%d$_DFF_PN0_" % stage for stage in (1, 2)]
FRESH = PORT + "done_fresh_q$_DFFE_PN0P_"
FINISH = PORT + "finish_q$_SDFF_PP0_"


class CopyEdits(Edits):
    def gate(self, kind, name, inputs, near):
        pins = dict(zip(PINS[kind], inputs))
        output = self.net(name + "_y")
        pins["Y"] = output
        self.place(MASTER[kind], name, pins, near)
        return output

    def tie(self, name, near):
        output = self.net(name + "_h")
        self.place(MASTER["tie"], name, {"H": output}, near)
        return output

    def place(self, master, name, pins, near):
        text = " ".join("%s {%s}" % (pin, net) for pin, net in pins.items())
        self.lines.append("eco_cell %s {%s} {%s} {%s}" % (master, name, text, near))
        self.cells += 1


def inverted(netlist, edits, net, name, near):
    """The complement of a net, from an inverter that already serves it if there is one."""
    for instance, pin in netlist.loads.get(net, []):
        if netlist.kind(instance).startswith("INV"):
            return netlist.pin_net(instance, "Y")
    return edits.gate("inv", name, [net], near)


def finish_net(netlist):
    """The 1.2 finish, request level and done_sync both high, and its polarity.

    It is found by its function of the two registers, so that it serves every
    netlist of the 1.2 RTL whatever gate the synthesis chose for it.
    """
    names = [PORT + "request_level_q", PORT + "u_done_sync.stage2"]
    cone = Cone(netlist, names)
    both = cone.variable(0) & cone.variable(1)
    found = []
    for net, value in cone.value.items():
        if net not in netlist.driver or netlist.cells[netlist.kind(netlist.driver[net][0])]["sequential"]:
            continue
        if value == both:
            found.append((net, True))
        elif value == cone.mask ^ both:
            found.append((net, False))
    # the net nearest the registers, whose loads take every copy behind it
    roots = []
    for net, high in found:
        instance, _ = netlist.driver[net]
        inputs = [n for pin, n in netlist.instances[instance][1].items()
                  if netlist.cells[netlist.kind(instance)]["pins"].get(pin, (None,))[0] == "input"]
        if not any(n in dict(found) for n in inputs):
            roots.append((net, high))
    if len(roots) != 1:
        raise EcoError("expected one net for the finish of the request level, found %s" % (roots or "none"))
    return roots[0]


def copy(netlist, edits, report):
    for name in COPY + [FRESH, FINISH]:
        if name.split("$")[0] in netlist.registers:
            raise EcoError("the netlist already holds %s" % name)
    level = netlist.register(PORT + "request_level_q")
    ack = netlist.register(PORT + "ack_q")
    near = ack
    clock = netlist.pin_net(near, "CLK")
    if netlist.pin_net(level, "CLK") != clock:
        raise EcoError("the request level and the acknowledge are on different clock nets")

    # rst_n from its input buffer, through a buffer of its own, so that the clk-side reset
    # tree keeps its loads
    raw = netlist.pin_net(port_buffer(netlist, "rst_n"), "Y")
    reset_in = edits.gate("buf", "eco3_rst_n", [raw], "rst_n")

    # the copy of the clk reset, a reset_sync on reg_clk
    high = edits.tie("eco3_tie_copy", near)
    stage1_qn = edits.net("eco3_copy_stage1_qn")
    edits.place(MASTER["clear_flop"], COPY[0], {"CLK": clock, "D": high, "RESETN": reset_in, "SETN": high,
                                                "QN": stage1_qn}, near)
    stage1 = edits.gate("inv", "eco3_copy_stage1", [stage1_qn], near)
    stage2_qn = edits.net("eco3_copy_stage2_qn")
    edits.place(MASTER["clear_flop"], COPY[1], {"CLK": clock, "D": stage1, "RESETN": reset_in, "SETN": high,
                                                "QN": stage2_qn}, near)
    copy_n = edits.gate("inv", "eco3_clk_reset_copy_n", [stage2_qn], near)

    # the fresh done flag, cleared by the copy and set by a low of done_sync
    done_qn = netlist.qn(PORT + "u_done_sync.stage2")
    fresh_qn = edits.net("eco3_done_fresh_qn")
    fresh = edits.gate("inv", "eco3_done_fresh", [fresh_qn], near)
    fresh_next = edits.gate("or2", "eco3_done_fresh_next", [fresh, done_qn], near)
    edits.place(MASTER["clear_flop"], FRESH, {"CLK": clock, "D": fresh_next, "RESETN": copy_n, "SETN": high,
                                              "QN": fresh_qn}, near)

    # the finish register, on the clock and scan enable of the acknowledge, after it in its chain
    source, source_high = finish_net(netlist)
    loads = [(i, p) for i, p in netlist.loads.get(source, []) if p != "SI"]
    old_finish = source if source_high else edits.gate("inv", "eco3_old_finish", [source], near)
    reset = netlist.qn("u_reg_reset_sync.stage2")
    not_reset = inverted(netlist, edits, reset, "eco3_not_reg_reset", near)
    finish_qn = edits.net("eco3_finish_qn")
    finish_next = edits.gate("and4", "eco3_finish_next", [old_finish, fresh, finish_qn, not_reset], near)
    edits.place(MASTER["flop"], FINISH, {"CLK": clock, "D": finish_next, "SE": netlist.pin_net(near, "SE"),
                                         "QN": finish_qn}, near)
    edits.chain(near, [FINISH])
    finish = edits.gate("inv", "eco3_finish", [finish_qn], near)

    # every load of the 1.2 finish takes the register instead: the acknowledge and the read data
    for instance, pin in loads:
        edits.move(instance, pin, finish if source_high else finish_qn)
    report.append("1.2 finish %s (%s): %d loads moved to %s" % (
        source, "high" if source_high else "low", len(loads), FINISH))

    # The request level kept its own copy of the finish, the low of done_sync, in every
    # netlist seen. While it is high it now falls on the finish register alone, and while
    # it is low the old next state, the start, still applies: D = old D & ~level | level &
    # ~reset & ~finish.
    old_level = netlist.pin_net(level, "D")
    level_q = inverted(netlist, edits, netlist.qn(PORT + "request_level_q"), "eco3_request_level", near)
    held = edits.gate("and3", "eco3_request_level_hold", [level_q, not_reset, finish_qn], level)
    level_next = edits.gate("ao21", "eco3_request_level_next",
                            [old_level, netlist.qn(PORT + "request_level_q"), held], level)
    edits.move(level, "D", level_next)
    report.append("request level %s: next state %s, now %s" % (level, old_level, level_next))
    report.append("copy of the clk reset on %s beside %s, rst_n from %s" % (clock, near, raw))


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
    edits = CopyEdits()
    report = []
    copy(netlist, edits, report)
    report.append("cells added %d, nets added %d" % (edits.cells, len(edits.nets)))
    with open(args.output, "w") as handle:
        handle.write("# generated by scripts/eco3_edits.py from %s\n" % args.netlist)
        handle.write("\n".join(edits.lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print("eco3_edits: " + str(error), file=sys.stderr)
        sys.exit(1)
