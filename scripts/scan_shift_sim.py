#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["6_final", "5_route", "4_cts", "2_place"]
PERIOD_NS = 40
PATTERN_REPEATS = 16


class CheckError(Exception):
    pass


def kit_paths(design):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    stdcell = kit / "sg13g2_stdcell"
    sram = kit / "sg13g2_sram"
    liberty = [stdcell / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    macro_liberty = [sram / "lib" / f"{macro}_slow_1p08V_125C.lib" for macro in design["macros"]]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    lef = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    lef += [sram / "lef" / f"{macro}.lef" for macro in design["macros"]]
    for path in liberty + macro_liberty + lef:
        if not path.is_file():
            raise CheckError(f"missing kit file {path}")
    return liberty, macro_liberty, lef


def run(command, log, timeout=1500):
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran out of time after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


# liberty: pin directions and one-input functions

def read_liberty_pins(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in open(path, errors="replace"):
            text = line.split("/*")[0].strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "ff": False})
                cell_depth = depth
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell is not None and pin is None:
                pin = cell["pins"].setdefault(match.group(2), {"direction": None, "function": None})
                pin_depth = depth
            if cell is not None and pin is None and re.match(r'(ff|ff_bank)\s*\(', text):
                cell["ff"] = True
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and depth == pin_depth + 1:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and depth == pin_depth + 1:
                    pin["function"] = match.group(1).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def repeaters(cells):
    found = {}
    for name, cell in cells.items():
        if cell["ff"]:
            continue
        inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
        outputs = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = cell["pins"][outputs[0]]["function"]
        if function == inputs[0]:
            found[name] = (inputs[0], outputs[0], False)
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            found[name] = (inputs[0], outputs[0], True)
    return found


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}=\[\]:]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.inputs = {}
        self.outputs = {}
        self.top = None
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                statements.append([token])
            else:
                current.append(token)
        modules = 0
        for words in statements:
            if not words:
                continue
            head = words[0]
            if head == "module":
                modules += 1
                self.top = words[1]
            elif head in ("input", "output", "inout"):
                self.declare(words)
            elif head in ("wire", "endmodule", "supply0", "supply1"):
                continue
            elif head == "assign":
                if len(words) != 4 or words[2] != "=":
                    raise CheckError(f"unparsed assign in {path}: {' '.join(words)}")
                self.alias[net_name(words[1])] = net_name(words[3])
            else:
                self.instance(words, path)
        if modules != 1:
            raise CheckError(f"{path} holds {modules} modules, expected one flat top")

    def declare(self, words):
        width = None
        rest = words[1:]
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        target = self.inputs if words[0] == "input" else self.outputs
        for word in rest:
            if word != ",":
                target[net_name(word)] = width

    def instance(self, words, path):
        cell, name = words[0], net_name(words[1])
        if len(words) < 3 or words[2] != "(":
            raise CheckError(f"unparsed statement in {path}: {' '.join(words[:6])}")
        pins = {}
        index = 3
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." and not words[index].startswith("."):
                raise CheckError(f"unparsed connection of {name} in {path}")
            pin = words[index + 1]
            if words[index + 2] != "(":
                raise CheckError(f"unparsed connection of {name}.{pin} in {path}")
            index += 3
            if words[index] == ")":
                index += 1
                continue
            if words[index] == "{":
                depth = 0
                while True:
                    if words[index] == "{":
                        depth += 1
                    elif words[index] == "}":
                        depth -= 1
                    index += 1
                    if depth == 0:
                        break
                index += 1
                continue
            net = net_name(words[index])
            pins[pin] = net
            index += 2
        self.instances[name] = (cell, pins)

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def build_loads(self, cells):
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise CheckError(f"cell {cell} of {name} is in no Liberty read")
            for pin, net in pins.items():
                direction = cells[cell]["pins"].get(pin, {}).get("direction")
                if direction == "input":
                    self.loads.setdefault(self.canonical(net), []).append((name, pin))
                elif direction == "output":
                    self.drivers[self.canonical(net)] = (name, pin)


def port_bits(ports, name):
    if name not in ports:
        return []
    width = ports[name]
    if width is None:
        return [name]
    low, high = min(width), max(width)
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def trace_chains(netlist, cells, chain_count):
    buffers = repeaters(cells)
    scan_cells = {name for name, cell in cells.items() if cell["ff"] and "SCD" in cell["pins"]}
    out_of = {}
    for port in port_bits(netlist.outputs, "scan_out"):
        out_of[netlist.canonical(port)] = out_of.get(netlist.canonical(port), []) + [port]

    def next_hops(net):
        hops = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            current = netlist.canonical(current)
            if current in seen:
                continue
            seen.add(current)
            for port in out_of.get(current, []):
                hops.append(("port", port, inverted))
            for inst, pin in netlist.loads.get(current, []):
                cell, pins = netlist.instances[inst]
                if cell in scan_cells and pin == "SCD":
                    hops.append(("flop", inst, inverted))
                elif cell in buffers and pin == buffers[cell][0]:
                    output = pins.get(buffers[cell][1])
                    if output is not None:
                        stack.append((output, inverted ^ buffers[cell][2]))
        return hops

    chains = {}
    problems = []
    for bit in range(chain_count):
        start = f"scan_in[{bit}]"
        flops = []
        inverted = False
        net = start
        visited = set()
        while True:
            hops = next_hops(net)
            if len(hops) != 1:
                where = flops[-1] if flops else start
                kinds = ", ".join(f"{kind} {name}" for kind, name, _ in hops) or "nothing"
                problems.append(f"chain {bit}: after {where} the scan path reaches {kinds}")
                chains[bit] = None
                break
            kind, name, flip = hops[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{bit}]":
                    problems.append(f"chain {bit}: ends at {name}")
                    chains[bit] = None
                else:
                    chains[bit] = (flops, inverted)
                break
            if name in visited:
                problems.append(f"chain {bit}: loops back to {name}")
                chains[bit] = None
                break
            visited.add(name)
            flops.append(name)
            cell, pins = netlist.instances[name]
            if "SCE" not in pins:
                problems.append(f"chain {bit}: {name} has no scan enable")
            net = pins.get("Q")
            if net is None:
                problems.append(f"chain {bit}: {name} has no Q connection")
                chains[bit] = None
                break
    return chains, problems


# clock port behind a flop, through buffers, inverters and clock gates

def clock_roots(netlist, cells, flops):
    buffers = repeaters(cells)
    clock_ports = {netlist.canonical(port): port for port in netlist.inputs}
    roots = set()
    for flop in flops:
        net = netlist.instances[flop][1].get("CLK")
        root = None
        for _ in range(200):
            if net is None:
                break
            net = netlist.canonical(net)
            if net in clock_ports:
                root = clock_ports[net]
                break
            driver = netlist.drivers.get(net)
            if driver is None:
                break
            cell, pins = netlist.instances[driver[0]]
            if cell in buffers:
                net = pins.get(buffers[cell][0])
            elif "GCLK" in cells[cell]["pins"]:
                net = pins.get("CLK")
            else:
                break
        roots.add(root)
    return roots


# chain report of the flow

def read_chain_report(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not re.match(r"chain\s+clock\s+flops\b", lines[0]):
        raise CheckError(f"{path} does not start with the chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if not match:
            raise CheckError(f"unparsed line in {path}: {line}")
        bit = int(match.group(1))
        if bit in rows:
            raise CheckError(f"chain {bit} is listed twice in {path}")
        rows[bit] = {"clock": match.group(2), "flops": int(match.group(3)), "last": match.group(5)}
    if not rows:
        raise CheckError(f"{path} lists no chain")
    return rows


# simulation

def chain_pattern(bit):
    marker = [1, 1, 1, 0] + [int(c) for c in format(bit, "05b")] + [0]
    return marker + [0, 0, 1, 1] * PATTERN_REPEATS


def write_cell_models(liberty, macro_liberty, work, log):
    models = work / "cell_models.v"
    boxes = work / "macro_boxes.v"
    script = "; ".join(
        [f"read_liberty -ignore_miss_func {path}" for path in liberty]
        + [f"write_verilog -noattr {models}", "design -reset"]
        + [f"read_liberty -lib {path}" for path in macro_liberty]
        + [f"write_verilog -noattr -blackboxes {boxes}"])
    run(["yosys", "-q", "-p", script], log)
    text = models.read_text()
    if re.search(r"^module sg13g2_slgcp_1\b", text, re.M):
        raise CheckError("read_liberty now models sg13g2_slgcp_1; drop the own model")
    gate = work / "clock_gate_model.v"
    gate.write_text(
        "module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\n"
        "  reg enable;\n"
        "\n"
        "  // latch open while the clock is low\n"
        "  always @(CLK or GATE or SCE)\n"
        "    if (!CLK)\n"
        "      enable <= GATE | SCE;\n"
        "\n"
        "  assign GCLK = CLK & enable;\n"
        "endmodule\n")
    return [models, gate, boxes]


def write_harness(netlist, design, chain_count, cycles, work):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {design["reset"]["port"]: design["reset"]["active"]}
    for reset in design.get("more_resets") or []:
        resets[reset["port"]] = reset["active"]
    for port in clocks + list(resets) + ["scan_en", "test_mode", "scan_in"]:
        if port not in netlist.inputs:
            raise CheckError(f"the netlist has no input {port}")
    if "scan_out" not in netlist.outputs:
        raise CheckError("the netlist has no output scan_out")

    stimulus = work / "scan_in.mem"
    patterns = [chain_pattern(bit) for bit in range(chain_count)]
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            word = "".join(str(patterns[bit][cycle]) if cycle < len(patterns[bit]) else "0"
                           for bit in reversed(range(chain_count)))
            out.write(word + "\n")

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic shift_clock = 1'b0;")
    connections = []
    for port in sorted(netlist.inputs):
        width = netlist.inputs[port]
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if port in clocks:
            connections.append(f"    .{port}(shift_clock)")
            continue
        if port in resets:
            value = "1'b1" if resets[port] == "low" else "1'b0"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"  logic {declared}{port} = {value};")
        connections.append(f"    .{port}({port})")
    for port in sorted(netlist.outputs):
        width = netlist.outputs[port]
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port}({port})")
    lines += [
        f"  logic [{chain_count - 1}:0] stimulus [0:{cycles - 1}];",
        "",
        f"  {netlist.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{PERIOD_NS // 2} shift_clock = ~shift_clock;",
        "",
        "  initial begin",
        f"    $readmemb(\"{stimulus}\", stimulus);",
        "    scan_in = stimulus[0];",
        f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin",
        "      @(posedge shift_clock);",
        f"      #{PERIOD_NS // 4};",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        f"      if (cycle < {cycles})",
        "        scan_in = stimulus[cycle];",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        ""]
    harness = work / "scan_shift_tb.sv"
    harness.write_text("\n".join(lines))
    return harness


def read_shift_log(path, chain_count, cycles):
    observed = {bit: [None] * (cycles + 1) for bit in range(chain_count)}
    ended = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("SHIFT END"):
            ended = True
            continue
        match = re.match(r"SHIFT (\d+) ([01xz]+)$", line)
        if not match:
            continue
        cycle, bits = int(match.group(1)), match.group(2)
        if len(bits) != chain_count:
            raise CheckError(f"scan_out has {len(bits)} bits in the log, expected {chain_count}")
        for bit in range(chain_count):
            value = bits[chain_count - 1 - bit]
            observed[bit][cycle] = int(value) if value in "01" else None
    if not ended:
        raise CheckError(f"the simulation did not reach its end, see {path}")
    return observed


def judge_chain(bit, length, stream, chain_count):
    pattern = chain_pattern(bit)
    width = len(pattern)
    if stream[length:length + width] == pattern:
        return None
    for offset in range(1, len(stream) - width + 1):
        window = stream[offset:offset + width]
        if window == pattern:
            return f"pattern arrives after {offset} shifts, the chain holds {length}"
        if window == [1 - v if v is not None else None for v in pattern]:
            return f"pattern arrives inverted after {offset} shifts (length {length})"
        for other in range(chain_count):
            if other != bit and window == chain_pattern(other):
                return f"scan_out[{bit}] carries the pattern of scan_in[{other}] after {offset} shifts"
    got = "".join("x" if v is None else str(v) for v in stream[length:length + width])
    want = "".join(str(v) for v in pattern)
    return f"after {length} shifts scan_out[{bit}] gives {got}, expected {want}"


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a layout netlist.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", type=Path, help="flat Verilog netlist with the chains")
    source.add_argument("--def", dest="def_file", type=Path, help="layout DEF to write the netlist from")
    parser.add_argument("--chains", type=Path, help="chain report of the scan stitch")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    design = json.loads((ROOT / "design.json").read_text())
    results = ROOT / "build" / "pnr" / "results"
    if args.netlist is None and args.def_file is None:
        layouts = [results / f"{stage}.def" for stage in STAGES if (results / f"{stage}.def").is_file()]
        if not layouts:
            raise CheckError(f"no layout DEF in {results}")
        args.def_file = max(layouts, key=lambda path: path.stat().st_mtime)
    if args.chains is None:
        args.chains = ROOT / "build" / "pnr" / "reports" / "scan_chains.rpt"
    for path in (args.netlist, args.def_file, args.chains):
        if path is not None and not path.is_file():
            raise CheckError(f"missing input {path}")

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    liberty, macro_liberty, lef = kit_paths(design)

    # netlist
    if args.def_file is not None:
        netlist_path = work / "layout.v"
        script = work / "write_netlist.tcl"
        script.write_text("".join(f"read_lef {path}\n" for path in lef)
                          + f"read_def {args.def_file.resolve()}\nwrite_verilog {netlist_path}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log")
        print(f"scan shift: netlist written from {args.def_file}")
    else:
        netlist_path = args.netlist.resolve()
    netlist = Netlist(netlist_path)
    cells = read_liberty_pins(liberty + macro_liberty)
    netlist.build_loads(cells)

    # chains
    chain_count = len(port_bits(netlist.inputs, "scan_in"))
    if chain_count == 0 or chain_count != len(port_bits(netlist.outputs, "scan_out")):
        raise CheckError("scan_in and scan_out are missing or of unequal width")
    report = read_chain_report(args.chains)
    problems = []
    for bit in sorted(set(report) - set(range(chain_count))):
        problems.append(f"chain {bit} of the report has no scan_in port")
    traced, trace_problems = trace_chains(netlist, cells, chain_count)
    problems += trace_problems
    lengths = {}
    for bit in range(chain_count):
        row = report.get(bit)
        if row is None:
            problems.append(f"chain {bit}: not in the chain report")
        if traced[bit] is not None:
            flops, inverted = traced[bit]
            lengths[bit] = len(flops)
            if inverted:
                problems.append(f"chain {bit}: the scan path inverts")
            if row is not None and row["flops"] != len(flops):
                problems.append(f"chain {bit}: traced {len(flops)} flops, the report says {row['flops']}")
            if row is not None and flops and flops[-1].replace("\\", "") != row["last"]:
                problems.append(f"chain {bit}: traced last flop {flops[-1]}, the report says {row['last']}")
            roots = clock_roots(netlist, cells, flops)
            if len(roots) != 1 or (row is not None and roots != {row["clock"]}):
                names = ", ".join(sorted(str(root) for root in roots))
                problems.append(f"chain {bit}: flops clocked from {names}, the report says {row['clock'] if row else '-'}")
        elif row is not None:
            lengths[bit] = row["flops"]
    on_chains = sum(len(traced[bit][0]) for bit in traced if traced[bit] is not None)
    scan_cells = {name for name, cell in cells.items() if cell["ff"] and "SCD" in cell["pins"]}
    all_flops = [name for name, (cell, _) in netlist.instances.items() if cells[cell]["ff"]]
    # spare flip-flops whose clock is still tied low belong to no chain; a spare put to use counts
    # as any other flip-flop
    spares = [name for name in all_flops if name.startswith("spare_")
              and re.fullmatch(r"spare_\d+_\d+_low_\d+", netlist.canonical(netlist.instances[name][1].get("CLK", "")))]
    off_chain = len(all_flops) - len(spares) - on_chains
    if spares:
        print(f"scan shift: {len(spares)} spare flip-flops with a tied clock are left off the chains")
    if off_chain:
        plain = sum(1 for name in all_flops if netlist.instances[name][0] not in scan_cells)
        problems.append(f"{off_chain} flip-flops are on no traced chain ({plain} without scan)")

    # simulation
    longest = max(lengths.values()) if lengths else 0
    cycles = longest + len(chain_pattern(0)) + 4
    models = write_cell_models(liberty, macro_liberty, work, work / "cell_models.log")
    harness = write_harness(netlist, design, chain_count, cycles, work)
    build_time = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
                      "--Mdir", str(work / "obj"), "-o", "scan_shift", "--build-jobs", str(args.threads),
                      "-CFLAGS", "-O1", str(harness), str(netlist_path)] + [str(m) for m in models],
                     work / "build.log", timeout=1700)
    sim_log = work / "shift.log"
    sim_time = run([str(work / "obj" / "scan_shift"), "+verilator+rand+reset+2",
                    f"+verilator+seed+{args.seed}"], sim_log)
    observed = read_shift_log(sim_log, chain_count, cycles)

    print(f"{'chain':>5} {'clock':<8} {'flops':>6}  result")
    for bit in range(chain_count):
        clock = report[bit]["clock"] if bit in report else "-"
        if bit not in lengths:
            print(f"{bit:>5} {clock:<8} {'-':>6}  MISSING")
            continue
        verdict = judge_chain(bit, lengths[bit], observed[bit], chain_count)
        if verdict:
            problems.append(f"chain {bit}: {verdict}")
        print(f"{bit:>5} {clock:<8} {lengths[bit]:>6}  {'FAIL' if verdict else 'pass'}")

    print(f"scan shift: {on_chains} of {len(all_flops)} flip-flops on {chain_count} chains, "
          f"{cycles} shifts at {PERIOD_NS} ns, seed {args.seed}; build {build_time:.0f} s, "
          f"simulation {sim_time:.0f} s, total {time.time() - started:.0f} s")
    for problem in problems:
        print(f"scan shift: {problem}")
    if problems:
        print(f"SCAN SHIFT FAIL ({len(problems)} problems)")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
