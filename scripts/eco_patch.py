#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)

# read join: bits of the read register that take the counts, and the revision field's bits
READ_REGISTER = "u_regs.read_hold[{bit}]$_DFF_P_"
READ_BITS = 16
REVISION_CLEARED = 8
REVISION_SET = 9
COUNT_REGISTER = "u_regs.g_clip_count[{cs}].count[{bit}]$_DFFE_PN0P_"
COUNT_BASE = 0x18


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for match in PORT.finditer(text):
            names = [match.group(5)]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                names = ["%s[%d]" % (match.group(5), bit) for bit in range(low, high + step, step)]
            (self.inputs if match.group(1) == "input" else self.outputs).update(names)
        self.cells = {}
        body = text[text.find(";") + 1:]
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = plain(net)
            self.cells[plain(name)] = (master, connections)
        if not self.cells:
            raise SystemExit("eco_patch: no cells read from %s" % path)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    # pin directions, and whether a cell holds state
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in open(path):
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match:
            cell = match.group(1)
            cells[cell] = {"pins": {}, "state": False}
            cell_depth = depth
        elif cell and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
            cells[cell]["state"] = True
        else:
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
            if cell and match:
                pin = match.group(1)
                pin_depth = depth
            match = re.match(r'direction\s*:\s*"?(\w+)', stripped)
            if cell and pin and match:
                cells[cell]["pins"][pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    return cells


class Patch:
    def __init__(self, liberty, old, layout):
        self.liberty = liberty
        self.old = old
        self.layout = layout
        self.cells = []
        self.joins = []
        self.names = set()
        self.notes = []

    def reference(self, kind, *fields):
        if kind == "pin":
            instance, pin = fields
            if instance not in self.layout.cells:
                raise SystemExit("eco_patch: boundary cell %s is not in the 1.0 layout" % instance)
            if pin not in self.layout.cells[instance][1]:
                raise SystemExit("eco_patch: boundary pin %s/%s is unconnected in the 1.0 layout" % (instance, pin))
        elif kind == "port" and fields[0] not in self.layout.inputs:
            raise SystemExit("eco_patch: port %s is not a 1.0 input" % fields[0])
        return " ".join((kind,) + fields)

    def add_cell(self, name, master, connections, why, group):
        if master not in self.liberty:
            raise SystemExit("eco_patch: %s has no Liberty cell %s" % (name, master))
        pins = self.liberty[master]["pins"]
        for pin in connections:
            if pin not in pins:
                raise SystemExit("eco_patch: %s has no pin %s" % (master, pin))
        if name in self.names or name in self.layout.cells:
            raise SystemExit("eco_patch: cell name %s is taken" % name)
        self.names.add(name)
        self.cells.append((name, master, connections, why, group))


def cone(new, liberty, new_registers, old, start_nets):
    # combinational fan-in of the nets given, back to nets that 1.0 also has: outputs of
    # registers, gates and macros that keep their names, input ports and constants
    drivers = {}
    for name, (master, connections) in new.cells.items():
        for pin, net in connections.items():
            if liberty.get(master, {"pins": {}})["pins"].get(pin) == "output":
                drivers[net] = (name, pin)
    gates = []
    boundary = {}
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            boundary[net] = ("const", net[-1])
            continue
        if net in new.inputs:
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            raise SystemExit("eco_patch: net %s has no driver in the 1.1 netlist" % net)
        instance, pin = drivers[net]
        master, connections = new.cells[instance]
        sequential = master not in liberty or liberty[master]["state"]
        if instance in new_registers:
            boundary[net] = ("new", instance, pin)
            continue
        # gate names differ between syntheses, so only registers, clock gates and macros
        # are matched by name
        if sequential:
            if instance not in old.cells:
                raise SystemExit("eco_patch: %s drives the change and is neither in 1.0 nor a new register" % instance)
            boundary[net] = ("pin", instance, pin)
            continue
        gates.append(instance)
        for input_pin, input_net in connections.items():
            if liberty[master]["pins"].get(input_pin) == "input":
                stack.append(input_net)
    if len(gates) > 5000:
        raise SystemExit("eco_patch: the cone holds %d gates, far beyond the change" % len(gates))
    return gates, boundary


def register_group(register):
    return re.sub(r"(\.count\[\d+\])?\$_.*$", "", register)


def eco_name(hierarchy_of, original, kind):
    path = hierarchy_of(original)
    index = re.sub(r"\W", "", original.rsplit(".", 1)[-1])
    return "%seco_%s_%s" % (path, kind, index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    new = Netlist(args.new_synth)
    old = Netlist(args.old_synth)
    layout = Netlist(args.layout)

    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items()
                if master in liberty and liberty[master]["state"]}

    new_registers = sorted(registers(new) - registers(old))
    lost_registers = sorted(registers(old) - registers(new))
    if lost_registers:
        raise SystemExit("eco_patch: 1.1 drops 1.0 registers: %s" % ", ".join(lost_registers[:10]))
    if not new_registers:
        raise SystemExit("eco_patch: 1.1 adds no register")
    missing = [name for name in registers(old) if name not in layout.cells]
    if missing:
        raise SystemExit("eco_patch: 1.0 registers missing in its layout: %s" % ", ".join(missing[:10]))

    patch = Patch(liberty, old, layout)

    # new registers and their fan-in cones, from the 1.1 synthesis
    start_nets = []
    for register in new_registers:
        master, connections = new.cells[register]
        for pin, net in connections.items():
            if liberty[master]["pins"].get(pin) == "input" and pin not in ("CLK", "RESET_B"):
                start_nets.append(net)
    gates, boundary = cone(new, liberty, set(new_registers), old, start_nets)

    def hierarchy_of(name):
        return name.rsplit(".", 1)[0] + "." if "." in name else ""

    # nets of the patch: a new register's output takes the register's name, a copied gate's
    # output a name of its own
    net_names = {}
    for register in new_registers:
        master, connections = new.cells[register]
        for pin, net in connections.items():
            if liberty[master]["pins"].get(pin) == "output":
                net_names[net] = re.sub(r"\$_.*$", "", register) + ("" if pin == "Q" else "_" + pin)
    for gate_name in gates:
        master, connections = new.cells[gate_name]
        for pin, net in connections.items():
            if liberty[master]["pins"].get(pin) == "output":
                net_names[net] = eco_name(hierarchy_of, net, "net")

    def net_of(net):
        if net in net_names:
            return "new " + net_names[net]
        if net not in boundary:
            raise SystemExit("eco_patch: net %s is neither in the patch nor on its boundary" % net)
        return patch.reference(*boundary[net])

    def net_of_new(instance, pin):
        return net_names[new.cells[instance][1][pin]]

    # registers keep their 1.1 names, scan twins of the synthesized flops
    scan_twin = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
                 "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
    # a reset net's source: back through buffers and inverters to the first other driver, with
    # the number of inversions on the way
    drivers = {}
    for name, (master, connections) in new.cells.items():
        for pin, net in connections.items():
            if liberty.get(master, {"pins": {}})["pins"].get(pin) == "output":
                drivers[net] = (master, connections)
    sources = {}

    def reset_source(net):
        if net in sources:
            return sources[net]
        start = net
        inversions = 0
        while net in drivers:
            master, connections = drivers[net]
            inputs = [value for pin, value in connections.items() if liberty[master]["pins"].get(pin) == "input"]
            if not re.match(r"sg13g2_(buf|inv)_\d+$", master) or len(inputs) != 1:
                break
            inversions += master.startswith("sg13g2_inv")
            net = inputs[0]
        sources[start] = (net, inversions % 2)
        return sources[start]

    reset_like = {}
    reset_groups = {}
    for register in new_registers:
        master, connections = new.cells[register]
        if master not in scan_twin:
            raise SystemExit("eco_patch: new register %s is %s, which has no scan twin" % (register, master))
        pins = {}
        for pin, net in connections.items():
            if pin == "CLK":
                if net not in new.inputs:
                    raise SystemExit("eco_patch: new register %s is clocked through %s, not a clock port" % (register, net))
                pins[pin] = "clock " + net
            elif pin == "RESET_B":
                # the reset joins the reset net of a 1.0 register on the same reset source
                key = reset_source(net)
                if key not in reset_groups:
                    sharing = sorted(name for name, (_, other) in new.cells.items()
                                     if name in old.cells and "RESET_B" in other and reset_source(other["RESET_B"]) == key)
                    if not sharing:
                        raise SystemExit("eco_patch: no 1.0 register shares the reset of %s" % register)
                    reset_groups[key] = sharing
                reset_like[register] = "%s:%d" % key
                pins[pin] = "reset"
            else:
                pins[pin] = net_of(net)
        patch.add_cell(register, scan_twin[master], pins, "new register", register_group(register))

    # a gate goes with the register group that it alone feeds, a shared gate with the groups' own
    loads = defaultdict(list)
    for name in list(gates) + new_registers:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if liberty[master]["pins"].get(pin) == "input":
                loads[net].append(name)
    gate_set = set(gates)

    def fed_groups(gate_name):
        groups = set()
        seen = {gate_name}
        stack = [gate_name]
        while stack:
            name = stack.pop()
            master, connections = new.cells[name]
            for pin, net in connections.items():
                if liberty[master]["pins"].get(pin) != "output":
                    continue
                for load in loads[net]:
                    if load in gate_set and load not in seen:
                        seen.add(load)
                        stack.append(load)
                    elif load not in gate_set:
                        groups.add(register_group(load))
        return groups

    for gate in sorted(gates):
        master, connections = new.cells[gate]
        pins = {}
        for pin, net in connections.items():
            pins[pin] = net_of(net)
        groups = fed_groups(gate)
        group = groups.pop() if len(groups) == 1 else hierarchy_of(gate) + "shared"
        patch.add_cell(eco_name(hierarchy_of, gate, "gate"), master, pins, "cone of the new registers", group)

    # read join
    # Addresses 0x18 to 0x1B read 0 in 1.0, so the selected count is ORed into the old read
    # data. The weight state loads the read register from the indirect access; its address is
    # 0x0E, but the decode still takes the state in, so that the next state of the read register
    # matches in every state and not only in those that the handshake reaches.
    def old_register(pattern):
        found = [name for name in old.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit("eco_patch: %d 1.0 registers match %s" % (len(found), pattern))
        return found[0]

    address = [patch.reference("pin", old_register(r"u_regs\.cmd_addr\[%d\]\$_\w+" % bit), "Q") for bit in range(16)]
    state = [patch.reference("pin", old_register(r"u_regs\.state\[%d\]\$_\w+" % bit), "Q") for bit in range(2)]
    count = {}
    for cs in range(4):
        for bit in range(READ_BITS):
            register = COUNT_REGISTER.format(cs=cs, bit=bit)
            if register not in new_registers:
                raise SystemExit("eco_patch: count register %s is not new in 1.1" % register)
            count[cs, bit] = "new " + net_of_new(register, "Q")

    def out(name):
        return "new u_regs.clip_read_" + name

    # the count selection sits beside the counts and the rest beside the read register, so that
    # 16 selected bits cross the die rather than 64 count bits
    def gate(name, master, pins, why="read join", group="u_regs.read_join"):
        patch.add_cell("u_regs.clip_read_" + name + "_gate", master, pins, why, group)
        return out(name)

    upper = [gate("upper%d" % k, "sg13g2_nor4_1", {"A": address[15 - 4 * k], "B": address[14 - 4 * k],
             "C": address[13 - 4 * k], "D": address[12 - 4 * k], "Y": out("upper%d" % k)}) for k in range(2)]
    gate("upper2", "sg13g2_nor3_1", {"A": address[7], "B": address[6], "C": address[5], "Y": out("upper2")})
    gate("upper", "sg13g2_and3_1", {"A": out("upper0"), "B": out("upper1"), "C": out("upper2"), "X": out("upper")})
    gate("weight", "sg13g2_nor2b_1", {"A": state[0], "B_N": state[1], "Y": out("weight")})
    gate("low", "sg13g2_nor2_1", {"A": address[2], "B": out("weight"), "Y": out("low")})
    gate("id_low", "sg13g2_nor4_1", {"A": address[4], "B": address[3], "C": address[1], "D": address[0], "Y": out("id_low")})
    gate("id", "sg13g2_and3_1", {"A": out("upper"), "B": out("id_low"), "C": out("low"), "X": out("id")})
    # the hit and the count select fan out to sixteen bits, in two halves for the fanout limit
    for half in range(2):
        gate("hit%d" % half, "sg13g2_and4_1", {"A": out("upper"), "B": address[4], "C": address[3], "D": out("low"),
             "X": out("hit%d" % half)})
        for bit in range(2):
            gate("select%d_%d" % (bit, half), "sg13g2_buf_1", {"A": address[bit], "X": out("select%d_%d" % (bit, half))},
                 group="u_regs.read_select")
    for bit in range(READ_BITS):
        half = bit // 8
        register = READ_REGISTER.format(bit=bit)
        old_data = patch.reference("pin", register, "D")
        gate("count%d" % bit, "sg13g2_mux4_1", {"A0": count[0, bit], "A1": count[1, bit], "A2": count[2, bit],
             "A3": count[3, bit], "S0": out("select0_%d" % half), "S1": out("select1_%d" % half),
             "X": out("count%d" % bit)}, group="u_regs.read_select")
        if bit == REVISION_CLEARED:
            old_data = gate("revision%d" % bit, "sg13g2_nor2b_1", {"A": out("id"), "B_N": old_data,
                            "Y": out("revision%d" % bit)}, "revision field 0x01 to 0x02")
        elif bit == REVISION_SET:
            old_data = gate("revision%d" % bit, "sg13g2_or2_1", {"A": out("id"), "B": old_data,
                            "X": out("revision%d" % bit)}, "revision field 0x01 to 0x02")
        gate("data%d" % bit, "sg13g2_a21o_1", {"A1": out("hit%d" % half), "A2": out("count%d" % bit),
             "B1": old_data, "X": out("data%d" % bit)})
        patch.joins.append((register, "D", out("data%d" % bit)))

    write(patch, args, new_registers, gates, boundary, reset_like, reset_groups, new, old)


def write(patch, args, new_registers, gates, boundary, reset_like, reset_groups, new, old):
    with open(args.patch, "w") as handle:
        for name, master, pins, why, group in patch.cells:
            handle.write("cell\t%s\t%s\t%s\n" % (name, master, group))
            for pin, net in sorted(pins.items()):
                handle.write("pin\t%s\t%s\t%s\n" % (name, pin, net))
        for key, names in sorted(reset_groups.items()):
            handle.write("reset_source\t%s:%d\t%s\n" % (key[0], key[1], " ".join(names)))
        for register, key in sorted(reset_like.items()):
            handle.write("reset\t%s\t%s\n" % (register, key))
        for register, pin, net in patch.joins:
            handle.write("join\t%s\t%s\t%s\n" % (register, pin, net))

    masters = defaultdict(int)
    for _, master, _, _, _ in patch.cells:
        masters[master] += 1
    with open(args.report, "w") as handle:
        handle.write("ECO patch of release 1.1 against the 1.0 layout\n\n")
        handle.write("1.1 synthesis: %s (%d cells)\n" % (args.new_synth, len(new.cells)))
        handle.write("1.0 synthesis: %s (%d cells)\n" % (args.old_synth, len(old.cells)))
        handle.write("1.0 layout netlist: %s (%d cells)\n\n" % (args.layout, len(patch.layout.cells)))
        handle.write("registers new in 1.1: %d\n" % len(new_registers))
        for register in new_registers:
            handle.write("  %s\n" % register)
        handle.write("\ncone gates copied from the 1.1 synthesis: %d\n" % len(gates))
        handle.write("\nboundary nets of the cones: %d\n" % len(boundary))
        for net, kind in sorted(boundary.items(), key=lambda item: item[1]):
            if kind[0] != "new":
                handle.write("  %-40s %s\n" % (net, " ".join(kind)))
        handle.write("\ncells added: %d\n" % len(patch.cells))
        for master, number in sorted(masters.items()):
            handle.write("  %-20s %d\n" % (master, number))
        handle.write("\n%-50s %-18s %-32s %s\n" % ("cell", "master", "group", "reason"))
        for name, master, pins, why, group in patch.cells:
            handle.write("%-50s %-18s %-32s %s\n" % (name, master, group, why))
        handle.write("\ncells removed: 0 (fill cells are named by the layout step)\ncells resized: 0\n")
        handle.write("\nreconnected pins: %d\n" % len(patch.joins))
        for register, pin, net in patch.joins:
            handle.write("  %s/%s  from its 1.0 net to %s\n" % (register, pin, net.split()[-1]))
    print("eco_patch: %d new registers, %d cone gates, %d cells, %d joins" %
          (len(new_registers), len(gates), len(patch.cells), len(patch.joins)))


if __name__ == "__main__":
    main()
