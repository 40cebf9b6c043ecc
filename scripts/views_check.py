#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

TOP = "linsang_ceq"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
TOLERANCE_NS = 0.005

# worst slack of each mode and corner, from the report of the sign-off run on the same layout
def signoff_slack(path):
    import json
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            keys = ["%s_slack_%s_%s_ns" % (kind, mode, corner) for kind in ("setup", "hold")]
            missing = [key for key in keys if key not in figures]
            if missing:
                raise SystemExit("views check: %s has no figure %s" % (path, " ".join(missing)))
            table[(mode, corner)] = tuple(float(figures[key]) for key in keys)
    return table


# the clock of each functional port group, from the interface specification
PORT_CLOCKS = [("smp_", "clk_smp"), ("chip_", "clk_core"), ("pc_", "clk_core"), ("cfg_", "clk_cfg")]
# the clock of each scan chain, from the specification's test section; the shift models are compared on
# these ports too
SCAN_CLOCKS = dict([(chain, "clk_core") for chain in range(16)] + [(16, "clk_smp"), (17, "clk_cfg")])
MODEL_SDC_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
                      "set_case_analysis", "set_load")

# any message of the timer or the layout tool fails the check
MESSAGE = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b|^Error:")

failures = []
# (port, corner) pairs whose model differences stand open in signoff/pending, and those seen to miss
open_gaps = set()
open_seen = set()
CORNER_WORDS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


# the row views_models of the pending list names the ports and corners of the open model differences
def read_pending(path):
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2 and words[0] == "views_models":
                ports = re.findall(r"\b[a-z_]+\[\d+\]", words[1])
                corners = [CORNER_WORDS[word] for word in re.findall(r"\b(slow|typical|fast) corner", words[1])]
                if not ports or not corners:
                    raise SystemExit("views check: the views_models row of %s names no port or corner" % path)
                open_gaps.update((port, corner) for port in ports for corner in corners)


def fail(text):
    failures.append(text)
    print("FAIL  " + text)


def run(command, log, env=None):
    environment = dict(os.environ)
    environment.update(env or {})
    with open(log, "w") as handle:
        try:
            code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            handle.write("Error: %s can't be started: %s\n" % (command[0], error))
            code = 127
    with open(log) as handle:
        text = handle.read()
    return code, text


def messages(text):
    return [line for line in text.splitlines() if MESSAGE.search(line)]


def netlist_ports(path):
    with open(path) as handle:
        head = handle.read(200000)
    module = re.search(r"^module %s \(.*?\);(.*?)^\s*wire " % TOP, head, re.S | re.M)
    if not module:
        raise SystemExit("views check: no module %s header in %s" % (TOP, path))
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                 module.group(1), re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit("views check: no ports in %s" % path)
    return ports


def check_gds(views, size):
    try:
        import klayout.db as db
    except ImportError as error:
        fail("gds: the klayout module can't be loaded (%s)" % error)
        return
    layout = db.Layout()
    layout.read(os.path.join(views, TOP + ".gds"))
    tops = [cell.name for cell in layout.top_cells()]
    used = [index for index in layout.layer_indexes() if not layout.top_cell().bbox_per_layer(index).empty()]
    box = layout.top_cell().dbbox()
    print("gds   top cell %s, %d cells, %d layers with shapes, extent (%.3f %.3f) to (%.3f %.3f) um"
          % (",".join(tops), layout.cells(), len(used), box.left, box.bottom, box.right, box.top))
    if tops != [TOP]:
        fail("gds: top cells %s, not %s alone" % (tops, TOP))
    if not used:
        fail("gds: no layer holds shapes")
    if size and (abs(box.left) > 0.001 or abs(box.bottom) > 0.001
                 or abs(box.right - size[0]) > 0.001 or abs(box.top - size[1]) > 0.001):
        fail("gds: extent differs from the abstract's %.3f x %.3f um" % size)


def check_lef(views, work, ports, tech_lef):
    placement = os.path.join(work, "placement.def")
    with open(placement, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN chip ;\n"
                     "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 3000000 2000000 ) ;\n"
                     "COMPONENTS 1 ;\n- u_block %s + PLACED ( 200000 200000 ) N ;\nEND COMPONENTS\n"
                     "END DESIGN\n" % TOP)
    code, text = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                      "scripts/views_lef.tcl"], os.path.join(work, "lef.log"),
                     {"VIEWS": views, "TECH_LEF": tech_lef, "PLACEMENT_DEF": placement})
    if code != 0:
        fail("lef: the layout tool ended with %d (%s)" % (code, os.path.join(work, "lef.log")))
        return None
    for line in messages(text):
        fail("lef: " + line.strip())
    insts = [line.split() for line in text.splitlines() if line.startswith("INST ")]
    if len(insts) != 1 or insts[0][2:5] != [TOP, "BLOCK", "PLACED"]:
        fail("lef: the die does not hold one placed BLOCK %s: %s" % (TOP, insts))
        return None
    size = (float(insts[0][5]), float(insts[0][6]))
    pins = {}
    for line in text.splitlines():
        if line.startswith("PIN "):
            _, name, direction, use, layers, shapes = line.split()
            pins[name] = (direction, use, layers, int(shapes))
    obstructions = [line.split()[1] for line in text.splitlines() if line.startswith("OBS ")]
    signal = {name: value for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    layers = sorted({value[2] for value in signal.values()})
    print("lef   %s %.3f x %.3f um, %d signal pins on %s, obstructions on %s"
          % (TOP, size[0], size[1], len(signal), " ".join(layers), " ".join(obstructions)))
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or pins[net][1] != use or pins[net][3] == 0:
            fail("lef: no %s pin %s with shapes" % (use, net))
        else:
            print("lef   %s %s on %s, %d shapes" % (net, use, pins[net][2], pins[net][3]))
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for name, direction in sorted(ports.items()):
        if name not in signal:
            fail("lef: netlist port %s has no pin" % name)
        elif signal[name][0] != directions[direction]:
            fail("lef: pin %s is %s, the netlist's port %s" % (name, signal[name][0], direction))
        elif signal[name][3] == 0:
            fail("lef: pin %s has no shape" % name)
    for name in sorted(set(signal) - set(ports)):
        fail("lef: pin %s is no port of the netlist" % name)
    if not set(signal) - set(ports) and len(signal) == len(ports):
        print("lef   the %d signal pins are the netlist's %d ports, with the same directions" % (len(signal), len(ports)))
    return size


def timing_job(views, work, mode, corner):
    log = os.path.join(work, "timing_%s_%s.log" % (mode, corner))
    code, text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/views_timing.tcl"], log,
                     {"VIEWS": views, "MODE": mode, "CORNER": corner, "WORK": work})
    return mode, corner, log, code, text


def check_timing(result):
    mode, corner, log, code, text = result
    name = "timing %s %s" % (mode, corner)
    if code != 0:
        fail("%s: the timer ended with %d (%s)" % (name, code, log))
        return None
    for line in messages(text):
        fail("%s: %s" % (name, line.strip()))
    found = [int(count) for count in re.findall(r"Found (\d+) ", text)]
    if len(found) != 2:
        fail("%s: no annotation report in %s" % (name, log))
    elif any(found):
        fail("%s: %d unannotated and %d partly annotated drivers" % (name, found[0], found[1]))
    slacks = re.findall(r"^worst slack (?:max |min )?(-?[0-9.]+)$", text, re.M)
    if len(slacks) != 2:
        fail("%s: no worst slack in %s" % (name, log))
        return None
    setup, hold = float(slacks[0]), float(slacks[1])
    reference = SIGNOFF[(mode, corner)]
    for kind, value, signed in (("setup", setup, reference[0]), ("hold", hold, reference[1])):
        if abs(value - signed) > TOLERANCE_NS:
            fail("%s: %s slack %+.4f ns, sign-off %+.4f ns" % (name, kind, value, signed))
    return setup, hold


def model_ports(ports, mode):
    chosen = []
    for name, direction in sorted(ports.items()):
        clock = next((clock for prefix, clock in PORT_CLOCKS if name.startswith(prefix)), None)
        scan = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if scan and mode == "shift":
            chain = int(scan.group(2))
            if chain not in SCAN_CLOCKS:
                raise SystemExit("views check: scan port %s belongs to no known chain" % name)
            clock = SCAN_CLOCKS[chain]
        if clock:
            chosen.append((direction, name, clock))
    if mode == "shift":
        found = {int(re.search(r"\d+", name).group()) for _, name, _ in chosen if name.startswith("scan_")}
        if found != set(SCAN_CLOCKS):
            raise SystemExit("views check: the netlist's scan ports cover chains %s, not %s"
                             % (sorted(found), sorted(SCAN_CLOCKS)))
    return chosen


def write_model_inputs(views, work, ports, mode):
    with open(os.path.join(views, "%s_%s.sdc" % (TOP, mode))) as handle:
        lines = [line for line in handle.read().splitlines() if line.startswith(MODEL_SDC_COMMANDS)]
    if not any(line.startswith("create_clock") for line in lines):
        raise SystemExit("views check: no clocks in %s_%s.sdc" % (TOP, mode))
    chosen = model_ports(ports, mode)
    for direction, name, clock in chosen:
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines.append("%s 0.0 -clock %s [get_ports {%s}]" % (command, clock, name))
    sdc = os.path.join(work, "model_check_%s.sdc" % mode)
    with open(sdc, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    listing = os.path.join(work, "model_ports_%s.txt" % mode)
    with open(listing, "w") as handle:
        for direction, name, _ in chosen:
            handle.write("%s {%s}\n" % ("in" if direction == "input" else "out", name))
    buses = {}
    for name, direction in ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        bits = buses.setdefault(base, [direction, []])
        match = re.search(r"\[(\d+)\]$", name)
        if match:
            bits[1].append(int(match.group(1)))
    wrapper = os.path.join(work, "wrapper.v")
    with open(wrapper, "w") as handle:
        handle.write("module %s_wrapper (%s);\n" % (TOP, ", ".join(sorted(buses))))
        for base, (direction, bits) in sorted(buses.items()):
            width = "[%d:%d] " % (max(bits), min(bits)) if bits else ""
            handle.write("  %s %s%s;\n" % (direction, width, base))
        handle.write("  %s u_block (%s);\nendmodule\n" % (TOP, ", ".join(".%s(%s)" % (base, base) for base in sorted(buses))))
    return sdc, listing, wrapper


def model_job(views, work, mode, corner, side, sdc, listing, wrapper):
    log = os.path.join(work, "model_%s_%s_%s.log" % (mode, side, corner))
    code, text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/views_model_check.tcl"], log,
                     {"VIEWS": views, "MODE": mode, "CORNER": corner, "SIDE": side, "CHECK_SDC": sdc,
                      "PORTS": listing, "WRAPPER": wrapper})
    return mode, corner, side, log, code, text


# the model's library must be the one of its mode and corner, at that corner's voltage and temperature
def check_model_header(views, mode, corner):
    name = "%s_%s_%s" % (TOP, mode, corner)
    with open(os.path.join(views, name + ".lib")) as handle:
        head = handle.read(4000)
    library = re.search(r"^library \((\w+)\)", head, re.M)
    voltage = re.search(r"^\s*nom_voltage : (\S+);", head, re.M)
    temperature = re.search(r"^\s*nom_temperature : (\S+);", head, re.M)
    units, hundredths, degrees = re.search(r"_(\d+)p(\d+)V_(m?\d+)C$", corner).groups()
    if not library or library.group(1) != name:
        fail("model %s %s: library %s, not %s" % (mode, corner, library.group(1) if library else "missing", name))
    if not voltage or abs(float(voltage.group(1)) - float(units + "." + hundredths)) > 1e-6:
        fail("model %s %s: nominal voltage %s, not the corner's" % (mode, corner, voltage.group(1) if voltage else "missing"))
    if not temperature or abs(float(temperature.group(1)) - float(degrees.replace("m", "-"))) > 1e-6:
        fail("model %s %s: nominal temperature %s, not the corner's"
             % (mode, corner, temperature.group(1) if temperature else "missing"))


def port_figures(result):
    mode, corner, side, log, code, text = result
    if code != 0:
        fail("model %s %s %s: the timer ended with %d (%s)" % (mode, corner, side, code, log))
        return None
    for line in messages(text):
        fail("model %s %s %s: %s" % (mode, corner, side, line.strip()))
    figures = {}
    for direction, name, kind, value in re.findall(r"^PORT (in|out) (\S+) (max|min) (\S+)$", text, re.M):
        figures[(direction, name, kind)] = value
    if not figures:
        fail("model %s %s %s: no port figures in %s" % (mode, corner, side, log))
        return None
    return figures


def compare_model(mode, corner, flat, model, samples):
    name = "%s %s" % (mode, corner)
    worst = {}
    timed = 0
    for key in sorted(flat):
        if key not in model:
            fail("model %s: no figure for %s %s %s" % (name, *key))
            continue
        if flat[key] == "none" or model[key] == "none":
            if flat[key] != model[key]:
                fail("model %s: %s %s %s is %s flat and %s in the model" % (name, *key, flat[key], model[key]))
            elif key[1].startswith("scan_"):
                fail("model %s: %s %s %s is not timed" % (name, *key))
            continue
        timed += 1
        gap = float(model[key]) - float(flat[key])
        group = (key[0], key[2])
        if group not in worst or abs(gap) > abs(worst[group][0]):
            worst[group] = (gap, key[1])
        if abs(gap) > TOLERANCE_NS:
            text = "model %s: %s %s %s %s ns flat, %s ns in the model" % (name, *key, flat[key], model[key])
            if (key[1], corner) in open_gaps:
                open_seen.add((key[1], corner))
                print("OPEN  %s (signoff/pending: views_models)" % text)
            else:
                fail(text)
    if not timed:
        fail("model %s: no port is timed" % name)
    labels = {("in", "max"): "input setup slack", ("in", "min"): "input hold slack",
              ("out", "max"): "latest output arrival", ("out", "min"): "earliest output arrival"}
    for group, (gap, port) in sorted(worst.items()):
        print("model %-5s %-16s %-24s largest difference %+.4f ns (%s)" % (mode, corner, labels[group], gap, port))
    for key in samples:
        if key in flat and key in model:
            print("model %-5s %-16s %-3s %-14s %s  flat %9s  model %9s"
                  % (mode, corner, key[0], key[1], key[2], flat[key], model[key]))
    return timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run on this layout")
    parser.add_argument("--pending", help="pending list whose views_models row names open model differences")
    options = parser.parse_args()
    if options.pending:
        read_pending(options.pending)
    global SIGNOFF
    SIGNOFF = signoff_slack(options.signoff)
    views = os.path.abspath(options.views)
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    needed = [TOP + ".gds", TOP + ".lef", TOP + ".v"]
    needed += ["%s_%s.spef" % (TOP, corner) for corner in CORNERS]
    needed += ["%s_%s.sdc" % (TOP, mode) for mode in MODES]
    needed += ["%s_%s_%s.lib" % (TOP, mode, corner) for mode in MODES for corner in CORNERS]
    missing = [name for name in needed if not os.path.isfile(os.path.join(views, name))]
    if missing:
        fail("views missing: " + " ".join(missing))
        print("views check: FAIL (%d)" % len(failures))
        return 1

    ports = netlist_ports(os.path.join(views, TOP + ".v"))
    print("netlist %s: %d ports" % (TOP, len(ports)))
    inputs = {mode: write_model_inputs(views, work, ports, mode) for mode in MODES}
    for mode in MODES:
        for corner in CORNERS:
            check_model_header(views, mode, corner)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        timing = [pool.submit(timing_job, views, work, mode, corner) for mode in MODES for corner in CORNERS]
        models = [pool.submit(model_job, views, work, mode, corner, side, *inputs[mode])
                  for mode in MODES for corner in CORNERS for side in ("flat", "model")]
        size = check_lef(views, work, ports, options.tech_lef)
        check_gds(views, size)

        rows = []
        for job in timing:
            result = job.result()
            slacks = check_timing(result)
            rows.append((result[0], result[1], slacks))
        print("%-6s %-16s %10s %10s %8s %10s %10s %8s" % ("mode", "corner", "setup", "sign-off", "diff",
                                                       "hold", "sign-off", "diff"))
        for mode, corner, slacks in rows:
            reference = SIGNOFF[(mode, corner)]
            if slacks is None:
                print("%-6s %-16s %10s" % (mode, corner, "no result"))
                continue
            print("%-6s %-16s %+10.4f %+10.4f %+8.4f %+10.4f %+10.4f %+8.4f"
                  % (mode, corner, slacks[0], reference[0], slacks[0] - reference[0],
                     slacks[1], reference[1], slacks[1] - reference[1]))

        figures = {}
        for job in models:
            result = job.result()
            figures[result[:3]] = port_figures(result)
        samples = {"func": [("in", "smp_valid", "max"), ("in", "pc_strobe", "min"), ("in", "cfg_req", "max"),
                            ("out", "chip_valid", "max"), ("out", "chip_valid", "min"), ("out", "cfg_ack", "min")],
                   "shift": [("in", "scan_in[0]", "max"), ("in", "scan_in[0]", "min"), ("in", "scan_in[16]", "max"),
                             ("out", "scan_out[0]", "max"), ("out", "scan_out[17]", "min"), ("in", "smp_valid", "max")]}
        for mode in MODES:
            for corner in CORNERS:
                flat, model = figures[(mode, corner, "flat")], figures[(mode, corner, "model")]
                if flat is not None and model is not None:
                    timed = compare_model(mode, corner, flat, model, samples[mode])
                    print("model %-5s %-16s %d port figures compared" % (mode, corner, timed))

    for port, corner in sorted(open_gaps - open_seen):
        fail("%s at %s is listed as open in the pending list but is within %.1f ps" % (port, corner, TOLERANCE_NS * 1000))
    if failures:
        print("views check: FAIL (%d)" % len(failures))
        return 1
    if open_seen:
        print("views check: pass, with %d listed open differences" % len(open_seen))
        return 0
    print("views check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
