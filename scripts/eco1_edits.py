#!/usr/bin/env python3
"""Write the cell and net edits of the pass-disable ECO for the routed 1.0 netlist."""

import argparse
import gzip
import re
import sys

CELL = {
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "and3": "AND3x1_ASAP7_75t_L",
    "and4": "AND4x1_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "and2_fast": "AND2x2_ASAP7_75t_SL",
    "or2_fast": "OR2x2_ASAP7_75t_SL",
    "and2_strong": "AND2x4_ASAP7_75t_SL",
    "or2_strong": "OR2x4_ASAP7_75t_SL",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
}
OUTPUTS = 16


class EcoError(Exception):
    pass


# liberty: pin directions and functions of the cells that the netlist uses
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_body(text, match.end())
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = block_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\bff\s*\(|\blatch\s*\(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    missing = wanted - set(cells)
    if missing:
        raise EcoError("no liberty view for " + ", ".join(sorted(missing)))
    return cells


def block_body(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index]


# netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin.group(2) is not None:
                connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (kind, connections)
    return instances


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (kind, connections) in instances.items():
            cell = cells[kind]
            for pin, net in connections.items():
                direction = cell["pins"].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["sequential"]:
                register = name.split("$")[0]
                if register in self.registers and "$" in name:
                    continue
                self.registers[register] = name

    def register(self, name):
        if name not in self.registers:
            raise EcoError("register %s not found" % name)
        return self.registers[name]

    def pin_net(self, instance, pin):
        connections = self.instances[instance][1]
        if pin not in connections:
            raise EcoError("%s has no connected pin %s" % (instance, pin))
        return connections[pin]

    def qn(self, register):
        return self.pin_net(self.register(register), "QN")

    def kind(self, instance):
        return self.instances[instance][0]

    def is_buffer(self, instance):
        kind = self.kind(instance)
        return kind.startswith(("BUF", "HB"))


# edits, written as calls of the procedures in flow/eco1.tcl
class Edits:
    def __init__(self):
        self.lines = []
        self.cells = 0
        self.nets = set()

    def net(self, name):
        if name in self.nets:
            raise EcoError("net %s made twice" % name)
        self.nets.add(name)
        self.lines.append("eco_net {%s}" % name)
        return name

    def cell(self, kind, name, pins, near, output=None):
        connections = dict(pins)
        if output is not None:
            connections[output[0]] = self.net(output[1])
        text = " ".join("%s {%s}" % (pin, net) for pin, net in connections.items())
        self.lines.append("eco_cell %s {%s} {%s} {%s}" % (CELL[kind], name, text, near))
        self.cells += 1
        return output[1] if output else None

    def gate(self, kind, name, inputs, near):
        pins = {}
        names = {"inv": "A", "buf": "A"}
        if kind in names:
            pins[names[kind]] = inputs[0]
        elif kind in ("and2", "or2", "nor2", "and3", "and4", "and2_fast", "or2_fast", "and2_strong", "or2_strong"):
            for pin, net in zip("ABCD", inputs):
                pins[pin] = net
        elif kind == "ao21":
            pins.update(zip(("A1", "A2", "B"), inputs))
        elif kind == "ao22":
            pins.update(zip(("A1", "A2", "B1", "B2"), inputs))
        return self.cell(kind, name, pins, near, ("Y", name + "_y"))

    def move(self, instance, pin, net):
        self.lines.append("eco_move {%s} %s {%s}" % (instance, pin, net))

    def chain(self, after, flops):
        self.lines.append("eco_chain {%s} {%s}" % (after, " ".join(flops)))


# functions of a group of registers, evaluated on every assignment at once
class Cone:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.names = list(sources)
        count = len(self.names)
        self.width = 1 << count
        self.mask = (1 << self.width) - 1
        self.value = {}
        for index, register in enumerate(self.names):
            self.value[netlist.qn(register)] = self.mask ^ self.variable(index)
        self.inside = set()
        queue = list(self.value)
        while queue:
            net = queue.pop()
            for instance, _ in netlist.loads.get(net, []):
                if instance in self.inside:
                    continue
                kind, connections = netlist.instances[instance]
                cell = netlist.cells[kind]
                if cell["sequential"]:
                    continue
                inputs = {pin: n for pin, n in connections.items()
                          if cell["pins"].get(pin, (None,))[0] == "input"}
                if not all(n in self.value for n in inputs.values()):
                    continue
                self.inside.add(instance)
                values = {pin: self.value[n] for pin, n in inputs.items()}
                for pin, n in connections.items():
                    direction, function = cell["pins"].get(pin, (None, None))
                    if direction == "output" and function:
                        self.value[n] = self.evaluate(function, values)
                        queue.append(n)

    def variable(self, index):
        value = 0
        block = (1 << (1 << index)) - 1
        for start in range(0, self.width, 2 << index):
            value |= block << (start + (1 << index))
        return value

    def evaluate(self, function, values):
        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
        expression = re.sub(r"\(\s*(\w+)\s*\)'", r"(~\1)", expression)
        result = eval(expression, {"__builtins__": {}}, dict(values))
        return result & self.mask

    def depends(self, value, index):
        variable = self.variable(index)
        return ((value & variable) >> (1 << index)) != (value & ~variable & self.mask)

    def boundary(self):
        nets = []
        for net in self.value:
            outside = [(i, p) for i, p in self.netlist.loads.get(net, []) if i not in self.inside]
            if outside:
                nets.append((net, outside))
        return nets


# register port: the new register, its data bits and its read path
def register_port(netlist, edits):
    port = "u_register_port."
    near_port = netlist.register(port + "wdata_q[11]")
    near_host = netlist.register(port + "host_wdata_q[11]")

    def q_of(register, near):
        base = re.sub(r"\W+", "_", register)
        return edits.gate("inv", "eco1_q_" + base, [netlist.qn(register)], near)

    # clock-domain reset, taken from a branch of its buffer tree that already serves the
    # register port, since a new load at the tree's root would slow every reset path
    reset, not_reset = reset_branch(netlist, port)
    if reset is None:
        reset = edits.gate("inv", "eco1_reset", [not_reset], near_port)
    if not_reset is None:
        not_reset = edits.gate("inv", "eco1_not_reset", [reset], near_port)

    # data bits 15:12 of the host side and of the clk side
    request = netlist.pin_net(port_buffer(netlist, "reg_req"), "Y")
    host_start = edits.gate("and4", "eco1_host_start", [
        request, netlist.qn(port + "request_level_q"), netlist.qn(port + "ack_q"),
        netlist.qn(port + "u_done_sync.stage2")], near_host)
    host_hold = edits.gate("inv", "eco1_host_hold", [host_start], near_host)
    state_idle = edits.gate("and2", "eco1_state_idle", [
        netlist.qn(port + "state_q[0]"), netlist.qn(port + "state_q[1]")], near_port)
    request_sync = q_of(port + "u_request_sync.stage2", near_port)
    take = edits.gate("and2", "eco1_take", [state_idle, request_sync], near_port)
    keep = edits.gate("inv", "eco1_keep", [take], near_port)

    host_flops = []
    data_flops = []
    data = {}
    for bit in range(12, 16):
        buffered = edits.gate("buf", "eco1_input_reg_wdata_%d" % bit, ["reg_wdata[%d]" % bit], "reg_wdata[%d]" % bit)
        host = "%shost_wdata_q[%d]$_DFFE_PP_" % (port, bit)
        host_q, _ = enabled_register(netlist, edits, host, "eco1_host_wdata", bit,
                                     (host_start, buffered, host_hold), near_host)
        host_flops.append(host)

        flop = "%swdata_q[%d]$_DFFE_PP_" % (port, bit)
        data[bit], _ = enabled_register(netlist, edits, flop, "eco1_wdata", bit, (take, host_q, keep), near_port)
        data_flops.append(flop)
    for bit in range(12):
        data[bit] = q_of(port + "wdata_q[%d]" % bit, near_port)

    # address 0x802 in the decode state
    address = [netlist.qn(port + "address_q[%d]" % bit) for bit in range(12)]
    zeros_high = edits.gate("and4", "eco1_address_zero_a", [address[10], address[9], address[8], address[7]], near_port)
    zeros_low = edits.gate("and4", "eco1_address_zero_b", [address[6], address[5], address[4], address[3]], near_port)
    zeros_rest = edits.gate("and2", "eco1_address_zero_c", [address[2], address[0]], near_port)
    ones = edits.gate("nor2", "eco1_address_ones", [address[11], address[1]], near_port)
    address_match = edits.gate("and4", "eco1_address_match", [zeros_high, zeros_low, zeros_rest, ones], near_port)
    state_one = q_of(port + "state_q[0]", near_port)
    state_decode = edits.gate("and2", "eco1_state_decode", [state_one, netlist.qn(port + "state_q[1]")], near_port)
    select = edits.gate("and2", "eco1_select", [address_match, state_decode], near_port)
    write = q_of(port + "write_q", near_port)
    load = edits.gate("and3", "eco1_load", [select, write, not_reset], near_port)
    hold = edits.gate("nor2", "eco1_hold", [select, reset], near_port)
    hold_write = edits.gate("nor2", "eco1_hold_write", [write, reset], near_port)
    keep_bits = edits.gate("or2", "eco1_keep_bits", [hold, hold_write], near_port)

    # the register, beside the arbiter that reads it, so that only the register
    # port's paths cross the block
    disable = {}
    for bit in range(OUTPUTS):
        read_flop = netlist.register(port + "read_data_q[%d]" % bit)
        beside = netlist.register("g_output[%d].u_arbiter.parked_valid[0]" % bit)
        flop = "%spass_disable_q[%d]$_SDFFE_PP0P_" % (port, bit)
        q, qn = enabled_register(netlist, edits, flop, "eco1_pass_disable", bit, (load, data[bit], keep_bits), beside,
                                 q_name="eco1_pass_disable_%d" % bit)
        edits.chain(beside, [flop])
        disable[bit] = (q, qn)

        # read path: in the decode state at 0x802 the old read data are 0
        old = netlist.pin_net(read_flop, "D")
        new = edits.gate("ao21", "eco1_read_data_%d" % bit, [select, q, old], read_flop)
        edits.move(read_flop, "D", new)

    edits.chain(near_host, host_flops)
    edits.chain(near_port, data_flops)
    return disable


def reset_branch(netlist, port):
    """Net of the clk reset tree that feeds a register of the register port.

    Returns (reset, not_reset) with one of them None. The stage2 output QN carries
    the reset itself, and each inverter of the tree flips it.
    """
    root = netlist.qn("u_reset_sync.stage2")
    queue = [(root, True)]
    seen = set()
    while queue:
        net, is_reset = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            kind = netlist.kind(instance)
            if kind.startswith(("BUF", "INV", "HB")):
                queue.append((netlist.pin_net(instance, "Y"), is_reset != kind.startswith("INV")))
                continue
            connections = netlist.instances[instance][1]
            output = connections.get("Y")
            if output is None:
                continue
            for load, load_pin in netlist.loads.get(output, []):
                if load.startswith(port) and load_pin == "D" and net != root:
                    return (net, None) if is_reset else (None, net)
    raise EcoError("no branch of the clk reset tree reaches the register port")


def enabled_register(netlist, edits, flop, stem, bit, inputs, near, q_name=None):
    """A scan flop loaded through an enable: D = load & data | keep & Q.

    It takes its clock and scan enable from the register it is placed beside.
    Returns the nets of Q and QN.
    """
    load, data, keep = inputs
    qn = edits.net("%s_qn_%d" % (stem, bit))
    q = edits.gate("inv", q_name or "%s_q_%d" % (stem, bit), [qn], near)
    d = edits.gate("ao22", "%s_d_%d" % (stem, bit), [load, data, keep, q], near)
    edits.cell("flop", flop, {"CLK": netlist.pin_net(near, "CLK"), "D": d,
                              "SE": netlist.pin_net(near, "SE"), "QN": qn}, near)
    return q, qn


def port_buffer(netlist, port):
    for instance, pin in netlist.loads.get(port, []):
        if netlist.is_buffer(instance):
            return instance
    raise EcoError("input %s has no buffer" % port)


# arbiters: the follower flags and the emptying with parked queues
def arbiter(netlist, edits, index, disable, report):
    prefix = "g_output[%d].u_arbiter." % index
    near = netlist.register(prefix + "parked_valid[0]")
    disable, enable = disable

    # follower flags, every load but the scan path
    for flag in ("read_follower", "follower_valid"):
        flop = netlist.register(prefix + flag)
        qn = netlist.qn(prefix + flag)
        gated = edits.gate("or2_fast", "eco1_%s_%d" % (flag, index), [qn, disable], flop)
        moved = move_logic_loads(netlist, edits, qn, gated)
        report.append("output %d %s: %d loads gated" % (index, flag, moved))

    # emptying
    # The nets that first combine the listed count with the parking are found by
    # their function of the twelve registers. Each is gated on its driver's side, so
    # everything computed from it follows.
    names = [prefix + "list_valid", prefix + "rebuild_active"]
    names += [prefix + "listed_count[%d]" % bit for bit in range(8)]
    names += [prefix + "parked_valid[0]", prefix + "parked_valid[1]"]
    cone = Cone(netlist, names)
    count_vars = range(2, 10)
    park_vars = (10, 11)
    combined = {}
    for net, value in cone.value.items():
        if net not in netlist.driver:
            continue
        if any(cone.depends(value, v) for v in count_vars) and any(cone.depends(value, v) for v in park_vars):
            combined[net] = classify(cone, value)
    roots = []
    for net, kind in sorted(combined.items()):
        if kind is None:
            continue
        instance, _ = netlist.driver[net]
        inputs = [n for pin, n in netlist.instances[instance][1].items()
                  if netlist.cells[netlist.kind(instance)]["pins"].get(pin, (None,))[0] == "input"]
        if any(combined.get(n) is not None for n in inputs):
            continue
        roots.append((net, kind, instance))
    for net, outside in cone.boundary():
        if combined.get(net, 0) is None and any(pin != "SI" for _, pin in outside):
            raise EcoError("output %d: net %s leaves the cone before the count and the parking are compared"
                           % (index, net))
    if not roots:
        raise EcoError("output %d: no emptying net found" % index)
    keep = edits.gate("or2", "eco1_empty_keep_%d" % index, [netlist.qn(prefix + "parked_valid[0]"), enable], near)
    block = edits.gate("nor2", "eco1_empty_block_%d" % index, [netlist.qn(prefix + "parked_valid[0]"), enable], near)
    for number, (net, kind, driver) in enumerate(roots):
        loads = [(i, p) for i, p in netlist.loads.get(net, []) if p != "SI"]
        # the loop's critical paths pass these gates, hence the fast threshold voltage
        strength = "_strong" if len(loads) > 4 else "_fast"
        if kind == 0:
            new = edits.gate("and2" + strength, "eco1_empty_%d_%d" % (index, number), [net, keep], driver)
        else:
            new = edits.gate("or2" + strength, "eco1_empty_%d_%d" % (index, number), [net, block], driver)
        for instance, pin in loads:
            edits.move(instance, pin, new)
        report.append("output %d emptying net %s (%d when blocked): %d loads" % (index, net, kind, len(loads)))


def classify(cone, value):
    """Value of the net when the emptying is blocked, or None.

    The net must depend on the count only through the comparison of the count with
    the number of parked queues, and with that comparison false and a queue parked
    it must be constant.
    """
    classes = {}
    result = set()
    for assignment in range(cone.width):
        bits = [(assignment >> i) & 1 for i in range(12)]
        count = sum(bits[2 + i] << i for i in range(8))
        parked = bits[10] + bits[11]
        equal = int(count == parked)
        key = (bits[0], bits[1], bits[10], bits[11], equal)
        output = (value >> assignment) & 1
        if classes.setdefault(key, output) != output:
            return None
        if bits[10] and not equal:
            result.add(output)
    if len(result) != 1:
        return None
    return result.pop()


def move_logic_loads(netlist, edits, net, gated):
    moved = 0
    for instance, pin in list(netlist.loads.get(net, [])):
        if pin == "SI":
            continue
        if netlist.is_buffer(instance) and reaches_scan(netlist, instance):
            moved += move_logic_loads(netlist, edits, netlist.pin_net(instance, "Y"), gated)
            continue
        edits.move(instance, pin, gated)
        moved += 1
    return moved


def reaches_scan(netlist, buffer):
    net = netlist.pin_net(buffer, "Y")
    for instance, pin in netlist.loads.get(net, []):
        if pin == "SI":
            return True
        if netlist.is_buffer(instance) and reaches_scan(netlist, instance):
            return True
    return False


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
    wanted = {kind for kind, _ in instances.values()}
    cells = read_liberty(args.liberty, wanted)
    netlist = Netlist(instances, cells)
    edits = Edits()
    report = []
    disable = register_port(netlist, edits)
    for index in range(OUTPUTS):
        arbiter(netlist, edits, index, disable[index], report)
    report.append("cells added %d, nets added %d" % (edits.cells, len(edits.nets)))
    with open(args.output, "w") as handle:
        handle.write("# generated by scripts/eco1_edits.py from %s\n" % args.netlist)
        handle.write("\n".join(edits.lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[-3:]))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print("eco1_edits: " + str(error), file=sys.stderr)
        sys.exit(1)
