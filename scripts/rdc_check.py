#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

RESETS = ("rst_core_n", "rst_smp_n", "rst_cfg_n")
CLOCKS = ("clk_core", "clk_smp", "clk_cfg")
TEST_PORTS = ("test_mode",)

# a register without a clear is cleared with the rest of its domain
DOMAIN_RESETS = {
    "clk_core": frozenset({"rst_core_n"}),
    "clk_cfg": frozenset({"rst_cfg_n"}),
    "clk_smp": frozenset({"rst_core_n", "rst_smp_n"}),
}

WRAPPERS = {
    "ceq_clock_gate": {"clk", "reset_n", "enable", "test_enable", "gclk"},
    "ceq_sync": {"clk", "rst_n", "d", "q"},
    "ceq_reset_sync": {"clk", "rst_in_n", "test_mode", "rst_out_n"},
}

MACRO_PREFIX = "RM_IHPSG13_1P_"
MACRO_CLOCKS = {"A_CLK", "A_BIST_CLK"}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos"}
WHOLE = {"$add", "$sub", "$mul", "$neg", "$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$eqx", "$nex",
         "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
         "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
         "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$concat", "$slice", "$lut", "$sop"}
SELECT = {"$mux", "$pmux", "$bmux", "$bwmux", "$demux"}
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
IGNORED = {"$scopeinfo"}


class CheckError(Exception):
    pass


def elaborate(files, top, liberty, work, root):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.json")
    script = [f"read_liberty -lib {path}" for path in liberty]
    script += [
        "read_slang --keep-hierarchy --allow-use-before-declare --ignore-assertions --top "
        + top + " " + " ".join(files),
        f"hierarchy -top {top}",
        "setattr -mod -set keep_hierarchy 1 " + " ".join(f"{name}$*" for name in WRAPPERS),
        "proc",
        "memory_collect",
        "memory_map",
        "flatten",
        f"write_json {netlist}",
    ]
    log = os.path.join(work, "yosys.log")
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(script)], cwd=root, env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CheckError(f"elaboration failed, see {log}\n{result.stdout.strip()}")
    with open(netlist) as handle:
        return json.load(handle)


def register_name(cell_name, q_names):
    # flattened cells are named after the variable that they drive
    match = re.match(r"^(?:\$flatten\\(.*)\.)?\$driver\$(.+)$", cell_name)
    if match:
        scope, variable = match.groups()
        if not scope:
            return variable
        return scope.replace(".\\", ".").lstrip("\\") + "." + variable
    if q_names:
        return q_names[0]
    return cell_name


def wrapper_kind(cell_type):
    base = cell_type.split("$", 1)[0]
    return base if base in WRAPPERS else None


class Wrapper:
    """Structure of one kept wrapper module, resolved through buffers."""

    def __init__(self, name, module):
        self.name = name
        self.ports = {port: item["bits"] for port, item in module["ports"].items()}
        self.cells = module["cells"]
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = (cell, port, index)

    def fail(self, what):
        raise CheckError(f"wrapper {self.name} does not have the expected structure ({what})")

    def port(self, name):
        bits = self.ports.get(name)
        if bits is None:
            self.fail(f"no port {name}")
        return bits

    def source(self, bit):
        while isinstance(bit, int) and bit in self.driver:
            cell, port, index = self.driver[bit]
            if cell["type"] not in ("$buf", "$pos"):
                return cell, port, index
            bit = cell["connections"]["A"][index]
        return None, bit, None

    def register(self, bit, clock, clear):
        cell, port, index = self.source(bit)
        if cell is None or cell["type"] != "$aldff" or port != "Q":
            self.fail("a synchronizer stage is not a register")
        connections = cell["connections"]
        if connections["CLK"] != clock or connections["ALOAD"] != clear:
            self.fail("a stage has another clock or clear")
        if int(cell["parameters"]["ALOAD_POLARITY"], 2) or set(connections["AD"]) != {"0"}:
            self.fail("a stage is not cleared to 0 by a low clear")
        return connections["D"][index]

    def verify(self, kind):
        if kind == "ceq_sync":
            clock = self.port("clk")
            clear = self.port("rst_n")
            for index, bit in enumerate(self.port("q")):
                first = self.register(bit, clock, clear)
                if self.register(first, clock, clear) != self.port("d")[index]:
                    self.fail("the first stage does not take d")
        elif kind == "ceq_reset_sync":
            clock = self.port("clk")
            clear = self.port("rst_in_n")
            cell, port, _ = self.source(self.port("rst_out_n")[0])
            if cell is None or cell["type"] != "$mux" or cell["connections"]["S"] != self.port("test_mode") \
                    or cell["connections"]["B"] != clear:
                self.fail("the output is not the test-mode bypass")
            first = self.register(cell["connections"]["A"][0], clock, clear)
            if self.register(first, clock, clear) != "1":
                self.fail("the first stage does not take 1")
        elif kind == "ceq_clock_gate":
            cell, port, _ = self.source(self.port("gclk")[0])
            if cell is None or cell["type"] != "sg13g2_slgcp_1" or port != "GCLK":
                self.fail("the gated clock does not come from the kit's clock gate")
            connections = cell["connections"]
            if connections["CLK"] != self.port("clk") or connections["SCE"] != self.port("test_enable"):
                self.fail("the cell's clock or test enable is not the wrapper's")
            gate, _, _ = self.source(connections["GATE"][0])
            if gate is None or gate["type"] != "$or":
                self.fail("the enable is not held open by the reset")
            terms = [self.source(gate["connections"][name][0]) for name in ("A", "B")]
            direct = [bit for item, bit, _ in terms if item is None]
            inverted = [item for item, _, _ in terms if item is not None and item["type"] == "$not"]
            if direct != self.port("enable") or len(inverted) != 1 \
                    or inverted[0]["connections"]["A"] != self.port("reset_n"):
                self.fail("the enable is not enable or not reset_n")


def verify_wrappers(design):
    checked = defaultdict(int)
    for name, module in design["modules"].items():
        kind = wrapper_kind(name)
        if kind is None:
            continue
        Wrapper(name, module).verify(kind)
        checked[kind] += 1
    return checked


class Netlist:
    def __init__(self, design, top):
        if top not in design["modules"]:
            raise CheckError(f"top module {top} not in the elaborated design")
        module = design["modules"][top]
        self.ports = module["ports"]
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.port_bit[bit] = (name, index, port["direction"])
        self.cells = module["cells"]
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(name if width == 1 else f"{name}[{index}]")

        self.driver = {}
        self.fanout = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} of type {cell['type']} has no port directions")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        if bit in self.driver:
                            raise CheckError(f"net {self.bit_name(bit)} has two drivers")
                        self.driver[bit] = (name, port, index)
                    else:
                        self.fanout[bit].append((name, port, index))

    def bit_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        if bit in self.port_bit:
            name, index, _ = self.port_bit[bit]
            width = len(self.ports[name]["bits"])
            return name if width == 1 else f"{name}[{index}]"
        if self.names.get(bit):
            return min(self.names[bit], key=len)
        return f"net {bit}"


def combinational_inputs(cell, port, index):
    # the input bits that an output bit of a combinational cell depends on
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell["parameters"]

    def bits(name):
        return connections.get(name, [])

    if kind in BITWISE:
        found = []
        for name in ("A", "B"):
            operand = bits(name)
            if index < len(operand):
                found.append(operand[index])
            elif operand and int(parameters.get(f"{name}_SIGNED", "0"), 2):
                found.append(operand[-1])
        return found
    if kind in ("$mux", "$bwmux"):
        select = bits("S")
        return [bits("A")[index], bits("B")[index]] + (select if kind == "$mux" else [select[index]])
    if kind == "$pmux":
        width = len(bits("A"))
        return [bits("A")[index]] + bits("B")[index::width] + bits("S")
    if kind == "$bmux":
        width = len(bits("Y"))
        return bits("A")[index::width] + bits("S")
    if kind == "$demux":
        width = len(bits("A"))
        return [bits("A")[index % width]] + bits("S")
    if kind in WHOLE:
        found = []
        for name, direction in cell["port_directions"].items():
            if direction == "input":
                found.extend(bits(name))
        return found
    raise CheckError(f"unknown cell type {kind}")


class Check:
    def __init__(self, netlist):
        self.net = netlist
        self.clock_memo = {}
        self.clear_memo = {}

        self.registers = {}
        self.sources = {}
        self.loads = []
        self.fanout_tables = {}
        self.register_count = 0
        self.gate_count = 0
        self.sync_count = 0
        self.macro_count = 0

    def port_name(self, bit):
        entry = self.net.port_bit.get(bit)
        return entry[0] if entry else None

    # clock tracing through buffers and clock gates
    def trace_clock(self, bit, owner):
        path = []
        while True:
            if bit in self.clock_memo:
                domain = self.clock_memo[bit]
                break
            path.append(bit)
            if len(path) > 1000:
                raise CheckError(f"clock of {owner} loops")
            port = self.port_name(bit)
            if port in CLOCKS:
                domain = port
                break
            if port is not None or bit not in self.net.driver:
                raise CheckError(f"clock of {owner} cannot be traced past {self.net.bit_name(bit)}")
            name, out_port, index = self.net.driver[bit]
            cell = self.net.cells[name]
            kind = wrapper_kind(cell["type"])
            if kind == "ceq_clock_gate" and out_port == "gclk":
                bit = cell["connections"]["clk"][0]
            elif cell["type"] in ("$buf", "$pos"):
                bit = cell["connections"]["A"][index]
            elif cell["type"] == "$mux" and self.is_test_mode(cell["connections"]["S"]):
                bit = cell["connections"]["A"][index]
            else:
                raise CheckError(f"clock of {owner} cannot be traced past {self.net.bit_name(bit)} "
                                 f"(driven by {cell['type']} {name})")
            if not isinstance(bit, int):
                raise CheckError(f"clock of {owner} is tied to {bit}")
        for seen in path:
            self.clock_memo[seen] = domain
        return domain

    def is_test_mode(self, select):
        return len(select) == 1 and self.port_name(select[0]) in TEST_PORTS

    # clear tracing through reset synchronizers, gates and the test-mode bypass
    def trace_clear(self, bit, active_low, owner, depth=0):
        if depth > 200:
            raise CheckError(f"clear of {owner} loops")
        key = (bit, active_low)
        if key in self.clear_memo:
            return self.clear_memo[key]
        found = self._trace_clear(bit, active_low, owner, depth)
        self.clear_memo[key] = found
        return found

    def _trace_clear(self, bit, active_low, owner, depth):
        if isinstance(bit, str):
            if bit == ("1" if active_low else "0"):
                return frozenset()
            raise CheckError(f"clear of {owner} is tied to {bit}, held in reset")
        port = self.port_name(bit)
        if port in RESETS:
            if not active_low:
                raise CheckError(f"clear of {owner} is asserted by {port} high")
            return frozenset({port})
        if port is not None or bit not in self.net.driver:
            raise CheckError(f"clear of {owner} cannot be traced past {self.net.bit_name(bit)}")
        name, out_port, index = self.net.driver[bit]
        cell = self.net.cells[name]
        connections = cell["connections"]
        kind = cell["type"]
        wrapper = wrapper_kind(kind)

        def each(bits, low):
            found = frozenset()
            for item in bits:
                found |= self.trace_clear(item, low, owner, depth + 1)
            return found

        if wrapper == "ceq_reset_sync" and out_port == "rst_out_n" and active_low:
            return each(connections["rst_in_n"], True)
        if kind in ("$buf", "$pos"):
            return each([connections["A"][index]], active_low)
        if kind in ("$not", "$logic_not"):
            return each(connections["A"][index:index + 1] if kind == "$not" else connections["A"],
                        not active_low)
        if kind == "$mux" and self.is_test_mode(connections["S"]):
            return each([connections["A"][index]], active_low)
        if kind == "$and" and active_low:
            return each([connections["A"][index], connections["B"][index]], True)
        if kind in ("$logic_and", "$reduce_and") and active_low:
            return each(connections["A"] + connections.get("B", []), True)
        if kind == "$or" and not active_low:
            return each([connections["A"][index], connections["B"][index]], False)
        if kind in ("$logic_or", "$reduce_or", "$reduce_bool") and not active_low:
            return each(connections["A"] + connections.get("B", []), False)
        raise CheckError(f"clear of {owner} cannot be traced past {self.net.bit_name(bit)} "
                         f"(driven by {kind} {name})")

    def clear_set(self, domain, bits, active_low, owner):
        found = frozenset()
        for bit in bits:
            found |= self.trace_clear(bit, active_low, owner)
        return found if found else DOMAIN_RESETS[domain]

    def add_source(self, name, bits, domain, clears):
        for bit in bits:
            if isinstance(bit, int):
                self.sources[bit] = name
        self.registers[name] = (domain, clears)

    def add_load(self, name, bits, kind):
        self.loads.append((name, [bit for bit in bits if isinstance(bit, int)], kind))

    def classify(self):
        for name, cell in sorted(self.net.cells.items()):
            kind = cell["type"]
            connections = cell["connections"]
            parameters = cell["parameters"]
            wrapper = wrapper_kind(kind)

            if kind in REGISTERS:
                q_names = sorted({self.net.bit_name(bit) for bit in connections["Q"] if isinstance(bit, int)})
                register = register_name(name, q_names)
                if register in self.registers:
                    register = f"{register} ({name})"
                polarity = parameters.get("CLK_POLARITY", "1")
                if not int(polarity, 2):
                    raise CheckError(f"register {register} is clocked on the falling edge")
                domain = self.trace_clock(connections["CLK"][0], register)
                if kind in ("$aldff", "$aldffe"):
                    if any(isinstance(bit, int) for bit in connections["AD"]):
                        raise CheckError(f"register {register} loads data asynchronously")
                    low = not int(parameters["ALOAD_POLARITY"], 2)
                    clears = self.clear_set(domain, connections["ALOAD"], low, register)
                elif kind in ("$adff", "$adffe"):
                    low = not int(parameters["ARST_POLARITY"], 2)
                    clears = self.clear_set(domain, connections["ARST"], low, register)
                else:
                    clears = DOMAIN_RESETS[domain]
                self.add_source(register, connections["Q"], domain, clears)
                loads = list(connections["D"])
                for pin in ("EN", "SRST", "CE"):
                    loads += connections.get(pin, [])
                self.add_load(register, loads, "register")
                self.register_count += 1
            elif wrapper == "ceq_clock_gate":
                self.check_ports(name, cell, wrapper)
                gate = register_name(name, []) + ".enable"
                domain = self.trace_clock(connections["clk"][0], gate)
                clears = self.clear_set(domain, connections["reset_n"], True, gate)
                self.registers[gate] = (domain, clears)
                self.add_load(gate, connections["enable"], "gate")
                self.gate_count += 1
            elif wrapper == "ceq_sync":
                self.check_ports(name, cell, wrapper)
                domain = self.trace_clock(connections["clk"][0], name)
                clears = self.clear_set(domain, connections["rst_n"], True, name)
                self.add_source(name + ".q", connections["q"], domain, clears)
                self.add_load(name + ".q", connections["d"], "synchronizer")
                self.sync_count += 1
            elif wrapper == "ceq_reset_sync":
                self.check_ports(name, cell, wrapper)
                domain = self.trace_clock(connections["clk"][0], name)
                clears = self.clear_set(domain, connections["rst_in_n"], True, name)
                self.add_source(name + ".rst_out_n", connections["rst_out_n"], domain, clears)
                self.sync_count += 1
            elif kind.startswith(MACRO_PREFIX):
                domain = self.trace_clock(connections["A_CLK"][0], name)
                self.add_source(name, connections["A_DOUT"], domain, DOMAIN_RESETS[domain])
                loads = []
                for port, bits in connections.items():
                    if cell["port_directions"][port] == "input" and port not in MACRO_CLOCKS:
                        loads += bits
                self.add_load(name, loads, "macro")
                self.macro_count += 1
            elif kind in BITWISE or kind in WHOLE or kind in SELECT or kind in IGNORED:
                continue
            else:
                raise CheckError(f"unknown cell {name} of type {kind}")
        if self.register_count == 0:
            raise CheckError("no register found")
        # the wrappers must have been kept as cells, or their stages would pass as plain registers
        if self.gate_count == 0 or self.sync_count == 0:
            raise CheckError("no clock gate or synchronizer wrapper found")

    def check_ports(self, name, cell, wrapper):
        ports = set(cell["connections"])
        if ports != WRAPPERS[wrapper]:
            raise CheckError(f"{name}: ports {sorted(ports)} differ from those of {wrapper}")

    # forward marks: the (domain, reset) pairs of the registers that reach each net bit
    def propagate(self):
        marks = defaultdict(frozenset)
        queue = deque()
        for bit, register in self.sources.items():
            domain, clears = self.registers[register]
            marks[bit] = frozenset((domain, reset) for reset in clears)
            queue.append(bit)
        while queue:
            bit = queue.popleft()
            for name, port, index in self.net.fanout.get(bit, []):
                cell = self.net.cells[name]
                if not self.is_combinational(cell):
                    continue
                for output in self.outputs_of(cell, name, port, index):
                    if output in self.sources:
                        continue
                    merged = marks[output] | marks[bit]
                    if merged != marks[output]:
                        marks[output] = merged
                        queue.append(output)
        return marks

    def is_combinational(self, cell):
        kind = cell["type"]
        return kind in BITWISE or kind in WHOLE or kind in SELECT

    def outputs_of(self, cell, name, port, index):
        # the output bits that depend on one input bit; built once per cell
        table = self.fanout_tables.get(name)
        if table is None:
            table = defaultdict(list)
            for out_port, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for out_index, out_bit in enumerate(cell["connections"][out_port]):
                    if not isinstance(out_bit, int):
                        continue
                    for in_bit in combinational_inputs(cell, out_port, out_index):
                        if isinstance(in_bit, int):
                            table[in_bit].append(out_bit)
            self.fanout_tables[name] = table
        return table.get(cell["connections"][port][index], [])

    def sources_behind(self, bits):
        seen = set()
        found = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in self.sources:
                found.add(self.sources[bit])
                continue
            if bit not in self.net.driver:
                continue
            name, port, index = self.net.driver[bit]
            cell = self.net.cells[name]
            if self.is_combinational(cell):
                stack.extend(combinational_inputs(cell, port, index))
        return found

    def run(self):
        self.classify()
        marks = self.propagate()
        violations = []
        for destination, bits, kind in self.loads:
            domain, clears = self.registers[destination]
            reaching = frozenset()
            for bit in bits:
                reaching |= marks.get(bit, frozenset())
            bad = {reset for source_domain, reset in reaching
                   if source_domain == domain and reset not in clears}
            if not bad:
                continue
            for source, indices in sorted(self.sources_by_bit(bits, domain, clears).items()):
                source_domain, source_clears = self.registers[source]
                reached = self.bit_list(indices, len(bits), kind)
                violations.append((source, source_clears, destination, reached, clears, domain))
        return violations

    def sources_by_bit(self, bits, domain, clears):
        # the load bits that each offending source reaches
        found = defaultdict(set)
        for index, bit in enumerate(bits):
            for source in self.sources_behind([bit]):
                source_domain, source_clears = self.registers[source]
                if source_domain == domain and not source_clears <= clears:
                    found[source].add(index)
        return found

    @staticmethod
    def bit_list(indices, width, kind):
        if kind != "register" or width == 1 or len(indices) == width:
            return ""
        ranges = []
        for index in sorted(indices):
            if ranges and ranges[-1][1] == index - 1:
                ranges[-1][1] = index
            else:
                ranges.append([index, index])
        text = ",".join(f"{high}:{low}" if high != low else str(low) for low, high in reversed(ranges))
        return f"[{text}]"


def format_set(resets):
    return "{" + ", ".join(sorted(resets)) + "}"


def read_accepted(path):
    accepted = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or not fields[2].strip():
                raise CheckError(f"{path}:{number}: an accepted crossing needs a source, a destination and a reason")
            accepted[(fields[0], fields[1])] = fields[2].strip()
    return accepted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--accepted", help="crossings accepted with a written reason, one per line: "
                        "SOURCE DESTINATION REASON")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        with open(os.path.join(args.root, args.design)) as handle:
            design = json.load(handle)
        files = design["files"]
        for path in files + args.liberty:
            if not os.path.isfile(os.path.join(args.root, path)):
                raise CheckError(f"missing file {path}")
        elaborated = elaborate(files, design["top"], args.liberty, os.path.abspath(args.work), args.root)
        verify_wrappers(elaborated)
        netlist = Netlist(elaborated, design["top"])
        check = Check(netlist)
        violations = check.run()
        accepted = read_accepted(args.accepted) if args.accepted else {}
        unused = set(accepted) - {(item[0], item[2]) for item in violations}
        if unused:
            raise CheckError("accepted crossing matches none found: " + ", ".join(f"{a} -> {b}" for a, b in sorted(unused)))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"RDC ERROR  {error}")
        print("RDC FAIL   the check could not run")
        return 2

    for source, source_clears, destination, reached, clears, domain in violations:
        if (source, destination) in accepted:
            print(f"ACCEPTED   {source} {format_set(source_clears)} -> {destination}{reached} {format_set(clears)} "
                  f"in {domain}: {accepted[(source, destination)]}")
    violations = [item for item in violations if (item[0], item[2]) not in accepted]
    for source, source_clears, destination, reached, clears, domain in violations:
        print(f"VIOLATION  {source} {format_set(source_clears)} -> {destination}{reached} {format_set(clears)} "
              f"in {domain}")
    print(f"registers {check.register_count}, clock gates {check.gate_count}, synchronizers {check.sync_count}, "
          f"macros {check.macro_count}")
    pairs = len(violations)
    destinations = len({item[2] for item in violations})
    print(f"accepted {len(accepted)} with reasons in {args.accepted}")
    print(f"violations {pairs} (source-destination pairs), {destinations} destinations, "
          f"{time.monotonic() - start:.1f} s")
    if violations:
        print("RDC FAIL")
        return 1
    print("RDC PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
