#!/usr/bin/env python3
"""Map the release 1.2 change onto the spare cells of the final 1.1 layout.

Writes the patch that flow/eco_metal.tcl applies, and a report of every spare cell used, every
net connected or disconnected and every tie that gives way. The logic of each new register is
that of the 1.2 RTL, built from spare types; the equivalence check of the routed layout against
the 1.2 synthesis is its proof.
"""

import argparse
import itertools
import math
import re
import sys
from collections import defaultdict

SPARE_RE = re.compile(r"^spare_(\d+_\d+)_(buf|inv|nand2|nor2|xor2|mux2|dff|tiehi|tielo)_(\d+)$")
FANOUT_LIMIT = 8


def fail(message):
    sys.exit(f"eco_spares: {message}")


# netlist and DEF

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"^(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        cells[name] = (master, connections)
    return cells


def read_places(path):
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def register_names(cells):
    names = set()
    for name, (master, _) in cells.items():
        if "dfrbp" in master or master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
            names.add(re.sub(r"\$_[A-Z0-9_]+_$", "", name))
    return names


class Layout:
    def __init__(self, cells, places):
        self.cells = cells
        self.places = places
        self.pins = defaultdict(list)
        for name, (master, connections) in cells.items():
            for pin, net in connections.items():
                self.pins[net].append((name, pin))

    def place(self, name):
        if name not in self.places:
            fail(f"{name} has no place in the DEF")
        return self.places[name]

    def driver(self, net):
        for name, pin in self.pins[net]:
            if pin in ("Y", "X", "Q", "L_HI", "L_LO"):
                return name, pin
        return None

    def loads(self, net):
        return [(name, pin) for name, pin in self.pins[net] if (name, pin) != self.driver(net)]

    def nearest_pin(self, net, here):
        best = None
        for name, _ in self.pins[net]:
            far = distance(here, self.place(name))
            if best is None or far < best:
                best = far
        return best


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# the change

class Gate:
    def __init__(self, key, kind, inputs, output, weight=1.0):
        self.key = key
        self.kind = kind
        self.inputs = inputs
        self.output = output
        self.weight = weight
        self.cell = None


def change(layout, new_registers):
    anchors = {
        "write_status": ("u_regs._0585_", "sg13g2_nor2b_1"),
        "status_address_n": ("u_regs._0218_", "sg13g2_nand2_1"),
        "weight_state": ("u_regs.clip_read_weight", "sg13g2_nor2b_1"),
        "set_stream1_n": ("net41144", "sg13g2_buf_8"),
        "set_stream0_n": ("net41146", "sg13g2_buf_8"),
        "stream0": ("eco_net__2909_", "sg13g2_buf_16"),
        "stream1": ("eco_net__1835_", "sg13g2_inv_8"),
        "set": ("net41131", "sg13g2_buf_4"),
    }
    nets = {}
    for key, (net, master) in anchors.items():
        driver = layout.driver(net)
        if driver is None or layout.cells[driver[0]][0] != master:
            fail(f"net {net} ({key}) is not driven by a {master} in the layout")
        nets[key] = net
    for bit in range(8, 12):
        register = f"u_regs.cmd_wdata[{bit}]$_DFF_PN0_"
        if register not in layout.cells:
            fail(f"no register {register} in the layout")
        nets[f"wdata{bit}"] = layout.cells[register][1]["Q"]
        data = f"u_regs.clip_read_data{bit}"
        hold = f"u_regs.read_hold[{bit}]$_DFF_P_"
        if layout.cells.get(hold, (None, {}))[1].get("D") != data:
            fail(f"{hold}/D is not on {data}")
        nets[f"read{bit}"] = data

    expected = {f"u_regs.g_clip_count[{stream}].seen" for stream in range(4)}
    if new_registers != expected:
        fail("the 1.2 synthesis adds the registers %s, the change maps %s"
             % (", ".join(sorted(new_registers)), ", ".join(sorted(expected))))

    # increments, from the saturation flag and the carrier-stream nets at the register file
    gates = [
        Gate("increment0", "nor2", {"A": ("net", nets["set_stream1_n"]), "B": ("net", nets["stream0"])},
             "u_regs.clip_increment0"),
        Gate("increment1", "nor2", {"A": ("net", nets["set_stream1_n"]), "B": ("net", nets["set_stream0_n"])},
             "u_regs.clip_increment1"),
        Gate("increment2_n", "nand2", {"A": ("net", nets["set"]), "B": ("net", nets["stream1"])},
             "u_regs.clip_increment2_n"),
        Gate("increment2", "nor2", {"A": ("net", nets["stream0"]), "B": ("gate", "increment2_n")},
             "u_regs.clip_increment2"),
        Gate("stream1_n", "inv", {"A": ("net", nets["stream1"])}, "u_regs.clip_stream1_n"),
        Gate("increment3", "nor2", {"A": ("net", nets["set_stream0_n"]), "B": ("gate", "stream1_n")},
             "u_regs.clip_increment3"),
        Gate("status_read", "nor2", {"A": ("net", nets["status_address_n"]), "B": ("net", nets["weight_state"])},
             "u_regs.clip_status_read"),
    ]
    for stream in range(4):
        bit = 8 + stream
        gates += [
            Gate(f"seen{stream}", "dff", {"D": ("gate", f"set{stream}")}, f"u_regs.clip_seen{stream}"),
            Gate(f"clear{stream}_n", "nand2", {"A": ("net", nets["write_status"]), "B": ("net", nets[f"wdata{bit}"])},
                 f"u_regs.clip_seen_clear{stream}_n"),
            Gate(f"hold{stream}_n", "nand2", {"A": ("gate", f"seen{stream}"), "B": ("gate", f"clear{stream}_n")},
                 f"u_regs.clip_seen_hold{stream}_n"),
            Gate(f"read{stream}", "mux2",
                 {"S": ("gate", "status_read"), "A0": ("net", nets[f"read{bit}"]), "A1": ("gate", f"seen{stream}")},
                 f"u_regs.clip_status_data{bit}", weight=2.0),
        ]
    return gates, nets


# spare cells

def read_spares(layout):
    spares = {}
    for name, (master, connections) in layout.cells.items():
        match = SPARE_RE.match(name)
        if not match:
            continue
        group, kind, _ = match.groups()
        outputs = [pin for pin in connections if pin in ("Y", "X", "Q")]
        tied = all(net.startswith(f"spare_{group}_low_") for pin, net in connections.items()
                   if pin not in ("Y", "X", "Q", "L_HI", "L_LO"))
        free = not outputs and tied and (kind != "tiehi" or "L_HI" not in connections)
        spares[name] = {"group": group, "kind": kind, "master": master, "place": layout.place(name), "free": free}
    return spares


def choose(spares, kind, cost):
    best = None
    for name, spare in spares.items():
        if spare["kind"] != kind or not spare["free"]:
            continue
        value = cost(spare["place"])
        if best is None or value < best[0] or (value == best[0] and name < best[1]):
            best = (value, name)
    if best is None:
        fail(f"no free spare {kind} is left")
    spares[best[1]]["free"] = False
    return best[1]


def connection_cost(layout, gates_by_key, connection, here):
    what, name = connection
    if what == "net":
        return layout.nearest_pin(name, here)
    gate = gates_by_key[name]
    if gate.cell is None:
        return 0.0
    return distance(here, gate.place)


def allocate(layout, spares, gates, nets):
    by_key = {gate.key: gate for gate in gates}

    def assign(gate, extra=()):
        def cost(here):
            total = sum(connection_cost(layout, by_key, connection, here) for connection in gate.inputs.values())
            for weight, point in extra:
                total += weight * distance(here, point)
            return total
        gate.cell = choose(spares, gate.kind, cost)
        gate.place = spares[gate.cell]["place"]

    # the flip-flops between the clear's operands and the read register, as the cheapest assignment of
    # the free flip-flops nearest the read register
    points = []
    for stream in range(4):
        bit = 8 + stream
        points.append([layout.place(f"u_regs.read_hold[{bit}]$_DFF_P_"),
                       layout.place(layout.driver(nets["write_status"])[0]),
                       layout.place(layout.driver(nets[f"wdata{bit}"])[0])])
    operands = [("set_stream1_n", "stream0"), ("set_stream1_n", "set_stream0_n"), ("stream0", "set", "stream1"),
                ("set_stream0_n", "stream1")]
    centre = (sum(p[0][0] for p in points) / 4, sum(p[0][1] for p in points) / 4)
    candidates = sorted((distance(spare["place"], centre), name) for name, spare in spares.items()
                        if spare["kind"] == "dff" and spare["free"])[:8]

    def flop_cost(stream, name):
        here = spares[name]["place"]
        return (sum(distance(here, point) for point in points[stream])
                + sum(layout.nearest_pin(nets[key], here) for key in operands[stream]))

    best = None
    for choice in itertools.permutations([name for _, name in candidates], 4):
        total = sum(flop_cost(stream, name) for stream, name in enumerate(choice))
        if best is None or total < best[0]:
            best = (total, choice)
    for stream, name in enumerate(best[1]):
        gate = by_key[f"seen{stream}"]
        gate.cell = name
        spares[name]["free"] = False
        gate.place = spares[name]["place"]

    # read joins close to the read register, whose setup margin is the smallest
    for stream in range(4):
        hold = layout.place(f"u_regs.read_hold[{8 + stream}]$_DFF_P_")
        assign(by_key[f"read{stream}"], [(2.0, hold)])
    status = by_key["status_read"]
    assign(status, [(0.5, by_key[f"read{stream}"].place) for stream in range(4)])

    # clear and hold gates beside their flip-flop
    for stream in range(4):
        flop = by_key[f"seen{stream}"].place
        assign(by_key[f"clear{stream}_n"], [(1.0, flop)])
        assign(by_key[f"hold{stream}_n"])

    # the set: increment or held, as a mux2 whose held input is tied high, or as a nand2 of the
    # inverted increment and the hold term
    sets = []
    for stream in range(4):
        flop = by_key[f"seen{stream}"].place
        hold = by_key[f"hold{stream}_n"].place
        increment = f"increment{stream}"
        free = lambda kind: [name for name, spare in spares.items() if spare["free"] and spare["kind"] == kind]
        best_mux = min((distance(spares[n]["place"], flop) + distance(spares[n]["place"], hold), n) for n in free("mux2"))
        best_nand = min((distance(spares[n]["place"], flop) + distance(spares[n]["place"], hold), n)
                        for n in free("nand2"))
        best_inv = min((distance(spares[n]["place"], spares[best_nand[1]]["place"]), n) for n in free("inv"))
        if best_mux[0] <= best_nand[0] + best_inv[0]:
            # The held input takes a spare inverter whose input stays on its tie-low net. The
            # group's tie-high cell would serve as well, but it has no pin joined in the 1.1 layout,
            # and a cell that gains its first connection counts as added in the frozen comparison.
            gate = Gate(f"set{stream}", "mux2", {"S": ("gate", f"hold{stream}_n"), "A0": ("gate", f"one{stream}"),
                                                  "A1": ("gate", increment)}, f"u_regs.clip_seen_next{stream}")
            gate.cell = best_mux[1]
            spares[gate.cell]["free"] = False
            gate.place = spares[gate.cell]["place"]
            one = Gate(f"one{stream}", "inv", {"A": ("const", "0")}, f"u_regs.clip_seen_one{stream}")
            one.cell = min((distance(spares[n]["place"], gate.place), n) for n in free("inv"))[1]
            spares[one.cell]["free"] = False
            one.place = spares[one.cell]["place"]
            sets += [gate, one]
        else:
            inverted = Gate(f"increment{stream}_n", "inv", {"A": ("gate", increment)},
                            f"u_regs.clip_increment{stream}_n")
            inverted.cell = best_inv[1]
            spares[inverted.cell]["free"] = False
            inverted.place = spares[inverted.cell]["place"]
            gate = Gate(f"set{stream}", "nand2", {"A": ("gate", f"increment{stream}_n"), "B": ("gate", f"hold{stream}_n")},
                        f"u_regs.clip_seen_next{stream}")
            gate.cell = best_nand[1]
            spares[gate.cell]["free"] = False
            gate.place = spares[gate.cell]["place"]
            sets += [inverted, gate]
    gates += sets
    for gate in sets:
        by_key[gate.key] = gate

    # increments between the nets that carry their operands and the set gates that take them
    users = defaultdict(list)
    for gate in gates:
        for connection in gate.inputs.values():
            if connection[0] == "gate":
                users[connection[1]].append(gate)
    for key in ("increment0", "increment1", "increment2", "increment3", "increment2_n", "stream1_n"):
        gate = by_key[key]
        assign(gate, [(1.0, user.place) for user in users[key] if user.cell is not None])
    improve(layout, spares, gates, by_key, nets)
    return gates, by_key


def total_cost(layout, gates, by_key, nets, gate=None):
    chosen = gates if gate is None else [gate] + [other for other in gates
                                                  if any(c == ("gate", gate.key) for c in other.inputs.values())]
    total = 0.0
    for item in chosen:
        for connection in item.inputs.values():
            if connection[0] == "net":
                total += layout.nearest_pin(connection[1], item.place)
            elif connection[0] == "gate":
                total += distance(item.place, by_key[connection[1]].place)
        if item.key.startswith("read"):
            total += 2.0 * distance(item.place, layout.place(f"u_regs.read_hold[{8 + int(item.key[-1])}]$_DFF_P_"))
        if item.kind == "dff":
            stream = int(item.key[-1])
            total += distance(item.place, layout.place(f"u_regs.read_hold[{8 + stream}]$_DFF_P_"))
    return total


def improve(layout, spares, gates, by_key, nets):
    """Moves and swaps of like cells while the summed connection length falls."""
    def place(gate, name):
        gate.cell = name
        gate.place = spares[name]["place"]

    for _ in range(50):
        better = False
        for gate in gates:
            start = total_cost(layout, gates, by_key, nets)
            best = (start, None)
            here = gate.cell
            for name, spare in spares.items():
                if spare["kind"] != spares[here]["kind"] or name == here or distance(spare["place"], gate.place) > 300:
                    continue
                other = next((item for item in gates if item.cell == name), None)
                if other is None and not spare["free"]:
                    continue
                place(gate, name)
                if other is not None:
                    place(other, here)
                value = total_cost(layout, gates, by_key, nets)
                if value < best[0] - 0.01:
                    best = (value, name)
                place(gate, here)
                if other is not None:
                    place(other, name)
            if best[1] is not None:
                name = best[1]
                other = next((item for item in gates if item.cell == name), None)
                if other is None:
                    spares[name]["free"] = False
                    spares[here]["free"] = True
                    place(gate, name)
                else:
                    place(gate, name)
                    place(other, here)
                better = True
        if not better:
            return


# patch and report

def tie_low(layout, spares, group_hint, here, taken):
    best = None
    for net, pins in layout.pins.items():
        if not re.match(r"^spare_\d+_\d+_low_\d+$", net):
            continue
        loads = [pin for pin in layout.loads(net) if pin[0] not in taken]
        if len(loads) + 1 > FANOUT_LIMIT:
            continue
        driver = layout.driver(net)
        far = distance(here, layout.place(driver[0]))
        if best is None or far < best[0]:
            best = (far, net)
    if best is None:
        fail("no tie-low net has room")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = Layout(read_netlist(args.layout), read_places(args.def_file))
    new_registers = register_names(read_netlist(args.new_synth)) - register_names(read_netlist(args.old_synth))
    gates, nets = change(layout, new_registers)
    spares = read_spares(layout)
    free_before = sum(1 for spare in spares.values() if spare["free"])
    gates, by_key = allocate(layout, spares, gates, nets)

    patch = []
    report = []
    connected = []
    ties = defaultdict(int)
    taken = set()
    for gate in gates:
        taken.add(gate.cell)
    for gate in gates:
        spare = spares[gate.cell]
        patch.append(f"cell\t{gate.cell}\t{spare['master']}\tspare_{spare['group']}")
        for pin, (what, name) in sorted(gate.inputs.items()):
            old = layout.cells[gate.cell][1].get(pin)
            if old:
                ties[old] += 1
            if what == "net":
                patch.append(f"pin\t{gate.cell}\t{pin}\tnet {name}")
                far = layout.nearest_pin(name, gate.place)
                connected.append((name, f"{gate.cell}/{pin}", far))
            elif what == "gate":
                source = by_key[name]
                patch.append(f"pin\t{gate.cell}\t{pin}\tnew {source.output}")
                connected.append((source.output, f"{gate.cell}/{pin}", distance(gate.place, source.place)))
            elif name == "1":
                patch.append(f"pin\t{gate.cell}\t{pin}\tconst 1")
                connected.append((f"spare_{spare['group']}_high", f"{gate.cell}/{pin}", 0.0))
            else:
                ties[old] -= 1
                patch.append(f"pin\t{gate.cell}\t{pin}\tconst 0")
        out_pin = "Q" if gate.kind == "dff" else ("X" if gate.kind == "mux2" else "Y")
        patch.append(f"output\t{gate.cell}\t{out_pin}\t{gate.output}")
        if gate.kind == "dff":
            patch.append(f"flop\t{gate.cell}\tu_regs.g_clip_count[{gate.key[-1]}].seen")
            ties[layout.cells[gate.cell][1]["CLK"]] += 1
            ties[layout.cells[gate.cell][1]["RESET_B"]] += 1
            ties[layout.cells[gate.cell][1]["SCE"]] += 1
            ties[layout.cells[gate.cell][1]["SCD"]] += 1

    # read register inputs move to the joins
    for stream in range(4):
        bit = 8 + stream
        read = by_key[f"read{stream}"]
        patch.append(f"pin\tu_regs.read_hold[{bit}]$_DFF_P_\tD\tnew {read.output}")
        connected.append((read.output, f"u_regs.read_hold[{bit}]$_DFF_P_/D",
                          distance(read.place, layout.place(f"u_regs.read_hold[{bit}]$_DFF_P_"))))

    # revision 0x03: bit 8 reads the 1.0 ID bit again, since the join's clearing input is tied low
    revision = "u_regs.clip_read_revision8_gate"
    if layout.cells.get(revision, (None, {}))[1].get("A") != "u_regs.clip_read_id":
        fail(f"{revision}/A is not on u_regs.clip_read_id")
    far, low = tie_low(layout, spares, None, layout.place(revision), taken)
    patch.append(f"pin\t{revision}\tA\tnet {low}")
    connected.append((low, f"{revision}/A", far))

    open(args.patch, "w").write("\n".join(patch) + "\n")

    used = defaultdict(list)
    for gate in gates:
        spare = spares[gate.cell]
        used[spare["kind"]].append(gate)
    report.append("spare cells used")
    report.append(f"{'cell':<24} {'type':<6} {'group':<6} {'x um':>8} {'y um':>8}  function")
    for gate in sorted(gates, key=lambda g: g.cell):
        spare = spares[gate.cell]
        report.append(f"{gate.cell:<24} {spare['kind']:<6} {spare['group']:<6} {gate.place[0]:8.1f} {gate.place[1]:8.1f}"
                      f"  {gate.key} -> {gate.output}")
    report.append("")
    report.append("by type: " + ", ".join(f"{kind} {len(items)}" for kind, items in sorted(used.items())))
    groups = sorted({spares[gate.cell]["group"] for gate in gates})
    report.append("groups: " + ", ".join(groups))
    report.append("")
    report.append("by group (used, then left; tie-low cells not counted)")
    for group in groups:
        members = [spare for spare in spares.values() if spare["group"] == group and spare["kind"] != "tielo"]
        used_here = defaultdict(int)
        left_here = defaultdict(int)
        for spare in members:
            if spare["free"]:
                left_here[spare["kind"]] += 1
            else:
                used_here[spare["kind"]] += 1
        report.append(f"  {group}: used " + ", ".join(f"{kind} {count}" for kind, count in sorted(used_here.items()))
                      + "; left " + ", ".join(f"{kind} {count}" for kind, count in sorted(left_here.items())))
    report.append("")
    left = sum(1 for spare in spares.values() if spare["free"])
    report.append(f"free spare cells before {free_before}, after {left}")
    report.append("")
    report.append("nets connected (net, pin, distance from the pin to the nearest existing pin of the net in um)")
    for net, pin, far in connected:
        report.append(f"  {net:<36} {pin:<44} {far:7.1f}")
    report.append("")
    report.append("nets disconnected")
    for stream in range(4):
        bit = 8 + stream
        report.append(f"  u_regs.clip_read_data{bit} from u_regs.read_hold[{bit}]$_DFF_P_/D (to the join's A0)")
    report.append(f"  u_regs.clip_read_id from {revision}/A")
    report.append("")
    report.append("ties that give way (tie-low nets and the spare input pins that leave them)")
    for net, count in sorted(ties.items()):
        if count == 0:
            continue
        report.append(f"  {net:<24} {count}")
    report.append("")
    report.append("clock, reset, scan enable and scan chain of the flip-flops: see the metal stage's change report")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
