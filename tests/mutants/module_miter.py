#!/usr/bin/env python3
"""Miter of two flat copies of one module, written from the ports of the gold
copy's RTLIL."""

import argparse
import fnmatch
import re
import sys

# clock, reset, held ports and resets that follow the module reset; a module
# on two clocks lists each clock with its reset, the ports that belong to it
# and the synchronized reset that its outputs wait for
MODULES = {
    "ceq_ring": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0", "test_mode": "1'b0"}},
    "ring_with_control": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0", "test_mode": "1'b0"}},
    "ring_with_sequencer": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0", "test_mode": "1'b0"}},
    "ceq_code_buf": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0", "test_mode": "1'b0"},
                     "follow": ["rst_flush_n"]},
    "ceq_corr_slice": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "ceq_tap_corr": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "ceq_filter_array": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "array_with_sequencer": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "array_with_out_stage": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "ceq_nlms_port": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "ceq_nlms": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "scale_after_multiplier": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "port_with_bank": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0", "test_mode": "1'b0"}},
    "ceq_regs": {"clocks": [{"clock": "clk_cfg", "reset": "rst_cfg_n", "ports": "cfg_*", "compare_always": True},
                            {"clock": "clk_core", "reset": "rst_core_n", "ports": "*"}],
                 "tie": {"scan_en": "1'b0"}},
    "regs_with_reset_sync": {"clocks": [{"clock": "clk_cfg", "reset": "rst_cfg_n", "ports": "cfg_*",
                                         "synchronized_reset": "rst_cfg_sync_n", "compare_always": True},
                                        {"clock": "clk_core", "reset": "rst_core_n", "ports": "*",
                                         "synchronized_reset": "rst_core_sync_n"}],
                             "tie": {"scan_en": "1'b0", "test_mode": "1'b0"}},
    "ceq_weight_bank": {"clock": "clk", "reset": "rst_n", "tie": {"test_mode": "1'b0"}},
    "ceq_out_stage": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "lines_with_sequencer": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0", "test_mode": "1'b0"}},
    "tile_with_sequencer": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "corr_with_sequencer": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}},
    "regs_with_sequencer": {"clock": "clk", "reset": "rst_n", "tie": {"scan_en": "1'b0"}, "follow": ["rst_cfg_n"]},
}

MACRO_PIN = re.compile(r"^(.*)\.A_(MEN|WEN|REN|ADDR|DIN|BM|DOUT)$")


def read_ports(path, module):
    ports = []
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        if not inside:
            continue
        match = re.match(r"\s*wire (?:width (\d+) )?(input|output) (\d+) \\(\S+)$", line)
        if match:
            ports.append((int(match.group(3)), match.group(4), match.group(2), int(match.group(1) or 1)))
    return [(name, direction, width) for _, name, direction, width in sorted(ports)]


def reset_init(path, module, resets, joined_names=False):
    """Gives every register that a reset port loads asynchronously with a
    constant the reset value as its initial value."""
    lines = open(path).read().split("\n")

    # a flattened reset net goes by the names of every port that it passes, so
    # with joined_names the names joined to a reset by a connection are resets too
    names = set(resets)
    inside = False
    joined = []
    for line in lines if joined_names else []:
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        match = re.fullmatch(r"  connect \\(\S+) \\(\S+)", line)
        if inside and match:
            joined.append((match.group(1), match.group(2)))
    while True:
        added = {a for a, b in joined if b in names} | {b for a, b in joined if a in names}
        if added <= names:
            break
        names |= added
    resets = names

    inside = False
    cell = None
    init = {}
    widths = {}
    for line in lines:
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        if not inside:
            continue
        wire = re.match(r"\s*wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?\\(\S+)$", line)
        if wire:
            widths[wire.group(2)] = int(wire.group(1) or 1)
        if line.strip().startswith("cell $aldff "):
            cell = {}
        elif cell is not None and line.strip() == "end":
            load = cell.get("ALOAD", "")
            value = re.fullmatch(r"(\d+)'([01]+)", cell.get("AD", ""))
            target = re.fullmatch(r"\\(\S+)(?: \[(\d+)(?::(\d+))?\])?", cell.get("Q", ""))
            bits = None
            if value:
                bits = value.group(2)[::-1]
            elif re.fullmatch(r"\d+", cell.get("AD", "")):
                # RTLIL writes a constant of 32 bits as a plain number
                bits = format(int(cell["AD"]), "b").zfill(int(cell.get("WIDTH", "1")))[::-1]
            if cell.get("ALOAD_POLARITY") == "0" and load.lstrip("\\") in resets and bits and target:
                high = int(target.group(2)) if target.group(2) else len(bits) - 1
                low = int(target.group(3)) if target.group(3) else (high if target.group(2) else 0)
                for offset in range(high - low + 1):
                    init.setdefault(target.group(1), {})[low + offset] = bits[offset]
            cell = None
        elif cell is not None:
            field = re.match(r"\s*(?:parameter|connect) \\(\S+) (.*)$", line)
            if field:
                cell[field.group(1)] = field.group(2).strip()

    result = []
    inside = False
    for line in lines:
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        wire = re.match(r"(\s*)wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?\\(\S+)$", line)
        if inside and wire and wire.group(3) in init and "attribute \\init" not in result[-1]:
            width = widths[wire.group(3)]
            bits = "".join(init[wire.group(3)].get(index, "x") for index in reversed(range(width)))
            result.append(f"{wire.group(1)}attribute \\init {width}'{bits}")
        result.append(line)
    open(path, "w").write("\n".join(result))


def start_values(path, module):
    """Gives every register without a reset or a start value a load from an
    input of its own in the first step, so that the miter can start both
    copies' registers of one name at one free value."""
    lines = open(path).read().split("\n")
    inside = False
    with_init = set()
    port_numbers = []
    for line in lines:
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        if not inside:
            continue
        match = re.match(r"\s*wire (?:width \d+ )?(?:input|output|inout) (\d+) ", line)
        if match:
            port_numbers.append(int(match.group(1)))

    result = []
    added = []
    inside = False
    cell = None
    previous = ""
    for line in lines:
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        wire = re.match(r"\s*wire (?:width \d+ )?(?:(?:input|output|inout) \d+ )?\\(\S+)$", line)
        if inside and wire and previous.strip().startswith("attribute \\init"):
            with_init.add(wire.group(1))
        previous = line
        if inside and line.startswith("  cell $dff "):
            cell = [line]
            continue
        if cell is not None:
            cell.append(line)
            if line.strip() != "end":
                continue
            fields = dict(re.match(r"\s*(?:parameter|connect) \\(\S+) (.*)$", entry).groups()
                          for entry in cell[1:-1] if re.match(r"\s*(?:parameter|connect) ", entry))
            target = re.fullmatch(r"\\(\S+)", fields.get("Q", ""))
            if target and target.group(1) not in with_init:
                name = "start_value_" + local(target.group(1))
                added.append((name, int(fields.get("WIDTH", "1"))))
                cell[0] = cell[0].replace("cell $dff ", "cell $aldff ")
                cell[1:1] = ["    parameter \\ALOAD_POLARITY 1", f"    connect \\AD \\{name}", "    connect \\ALOAD \\start_load"]
            result += cell
            cell = None
            continue
        result.append(line)

    # the new ports are declared ahead of the cells that use them
    declared = []
    number = max(port_numbers, default=0)
    if added:
        declared.append(f"  wire input {number + 1} \\start_load")
    for offset, (name, width) in enumerate(added):
        declared.append(f"  wire width {width} input {number + 2 + offset} \\{name}")
    head = next(index for index, line in enumerate(result) if line == "module \\" + module)
    open(path, "w").write("\n".join(result[:head + 1] + declared + result[head + 1:]))


def ident(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def two_clock_miter(args, settings):
    """A miter for a module with two asynchronous clocks. Each clock may toggle
    in any step, so the copies meet every order and ratio of the two clocks'
    edges, and each clock's resets and outputs are handled by its own rules."""
    clocks = settings["clocks"]
    tie = settings.get("tie", {})
    gates = [domain["synchronized_reset"] for domain in clocks if "synchronized_reset" in domain]
    resets = [domain["reset"] for domain in clocks] + gates

    for path in args.reset_init:
        suffix = "_gold" if path == args.gold else "_gate"
        reset_init(path, args.module + suffix, resets, joined_names=True)
        start_values(path, args.module + suffix)

    ports = read_ports(args.gold, args.module + "_gold")
    names = [name for name, _, _ in ports]
    for name in [domain["clock"] for domain in clocks] + [domain["reset"] for domain in clocks] + list(tie) + gates:
        if name not in names:
            sys.exit(f"module_miter: {args.module} has no port {name}")
    if args.boxes or any(MACRO_PIN.match(name) for name in names):
        sys.exit("module_miter: the two-clock miter takes no macros and no cut instances")

    # each free input and each output belongs to the first clock whose pattern
    # names it
    def domain_of(name):
        return next(domain["clock"] for domain in clocks if fnmatch.fnmatchcase(name, domain["ports"]))

    fixed = [domain["clock"] for domain in clocks] + [domain["reset"] for domain in clocks] + list(tie)
    fixed += [name for name in names if name == "start_load" or name.startswith("start_value_")]
    free = {domain["clock"]: [] for domain in clocks}
    outputs = {domain["clock"]: [] for domain in clocks}
    registers = []
    for name, direction, width in ports:
        if direction == "input" and name not in fixed:
            free[domain_of(name)].append((name, width))
        elif direction == "output" and name not in gates and "." in name:
            registers.append((name, width))
        elif direction == "output" and name not in gates:
            outputs[domain_of(name)].append((name, width))
    total = {clock: sum(width for _, width in inputs) or 1 for clock, inputs in free.items()}

    gate_ports = ports
    gate_paths = [path for path in args.reset_init if path != args.gold]
    if gate_paths:
        gate_ports = read_ports(gate_paths[0], args.module + "_gate")
    gate_names = {name for name, _, _ in gate_ports}
    for name in names:
        if name not in gate_names and not name.startswith("start_value_") \
                and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.watch):
            sys.exit(f"module_miter: the gate copy has no port {name}")

    # a register without a reset takes one free start value in both copies
    # where both have it, and one of its own where only one copy has it
    starts = {name: width for name, _, width in ports + gate_ports if name.startswith("start_value_")}

    text = []
    out = text.append
    header = [f"  input  logic {domain['reset']}" for domain in clocks]
    header += [f"  input  logic tick_{domain['clock']}" for domain in clocks]
    header += [f"  input  logic [{total[domain['clock']] - 1}:0] pins_{domain['clock']}" for domain in clocks]
    if starts:
        header.append(f"  input  logic [{sum(starts.values()) - 1}:0] starts")
    out(f"module {args.top} (")
    out(",\n".join(header))
    out(");")
    out("""
  // a step is a slice of time in which each clock may toggle; both resets are
  // low in the first two steps and asynchronous after them, and the inputs of
  // each clock change only while it is low, so the copies see each input of a
  // low step again at the rising step after it
  logic [1:0] age = 2'd0;""")
    for domain in clocks:
        clock = domain["clock"]
        out(f"  logic {clock} = 1'b0;")
        out(f"  logic {domain['reset']}_in;")
        out(f"  logic [{total[clock] - 1}:0] pins_{clock}_held;")
        out(f"  logic [{total[clock] - 1}:0] pins_{clock}_in;")
    out("""
  always @($global_clock) begin
    if (age != 2'd3)
      age <= age + 2'd1;""")
    for domain in clocks:
        clock = domain["clock"]
        out(f"    {clock} <= {clock} ^ tick_{clock};")
        out(f"    if (!{clock})")
        out(f"      pins_{clock}_held <= pins_{clock};")
    out("  end")
    out("")
    for domain in clocks:
        clock = domain["clock"]
        out(f"  assign {domain['reset']}_in = age[1] & {domain['reset']};")
        out(f"  assign pins_{clock}_in = {clock} ? pins_{clock}_held : pins_{clock};")
    out("")

    for domain in clocks:
        clock = domain["clock"]
        position = total[clock]
        for name, width in free[clock]:
            position -= width
            out(f"  logic [{width - 1}:0] {local(name)}_in;")
            out(f"  assign {local(name)}_in = pins_{clock}_in[{position + width - 1}:{position}];")
    out("")
    for copy in ["gold", "gate"]:
        for name, direction, width in ports:
            if direction == "output":
                out(f"  logic [{width - 1}:0] {local(name)}_{copy};")
    out("")

    position = sum(starts.values())
    for name, width in sorted(starts.items()):
        position -= width
        out(f"  logic [{width - 1}:0] {local(name)};")
        out(f"  assign {local(name)} = starts[{position + width - 1}:{position}];")
    out("")

    reset_of = {domain["reset"]: f"{domain['reset']}_in" for domain in clocks}
    for copy in ["gold", "gate"]:
        connections = []
        for name, direction, width in (ports if copy == "gold" else gate_ports):
            if name == "start_load":
                value = "age == 2'd0"
            elif name in starts:
                value = local(name)
            elif name in [domain["clock"] for domain in clocks]:
                value = name
            elif name in reset_of:
                value = reset_of[name]
            elif name in tie:
                value = tie[name]
            elif direction == "input":
                value = f"{local(name)}_in"
            else:
                value = f"{local(name)}_{copy}"
            connections.append(f"    .{ident(name)}({value})")
        out(f"  {args.module}_{copy} {copy} (")
        out(",\n".join(connections))
        out("  );\n")

    for path in args.lemmas:
        for line in open(path).read().rstrip("\n").split("\n"):
            for copy in (["gold", "gate"] if "_COPY" in line else [""]):
                out(("  " + line.replace("_COPY", "_" + copy)).rstrip())
        out("")

    # the synchronized resets and the registers made outputs in every step,
    # and each clock's outputs while its own synchronized reset is released,
    # or in every step where they are the chip's own ports
    out("  always @* begin")
    for name in gates:
        out(f"    assert ({local(name)}_gold == {local(name)}_gate);")
    compared = [name for name, _ in registers if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.watch)]
    if compared:
        out("    if (age[1]) begin")
        for name in compared:
            out(f"      assert ({local(name)}_gold == {local(name)}_gate);")
        out("    end")
    out("  end")
    for domain in clocks:
        clock = domain["clock"]
        terms = [f"{local(name)}_gold == {local(name)}_gate" for name, _ in outputs[clock]
                 if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.watch)] or ["1'b1"]
        released = f"{local(domain['synchronized_reset'])}_gold" if "synchronized_reset" in domain else f"{domain['reset']}_in"
        if domain.get("compare_always"):
            released = "1'b1"
        out("")
        out(f"  logic outputs_equal_{clock};")
        out("")
        out(f"  assign outputs_equal_{clock} = " + "\n    && ".join(terms) + ";")
        out("")
        out("  always @* begin")
        out(f"    if (age[1] && {released})")
        out(f"      assert (outputs_equal_{clock});")
        out("  end")
    out("")
    out("endmodule")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--boxes", help="instances cut out of both copies, one module/instance a line")
    parser.add_argument("--box-registers", help="registers of the cut modules that no reset clears")
    parser.add_argument("--reset-init", nargs="*", default=[], help="copies whose reset registers start at their reset value")
    parser.add_argument("--lemmas", action="append", default=[], help="text added to the miter, with NAME_COPY for each copy")
    parser.add_argument("--watch", action="append", default=[], help="outputs left out of the comparison")
    args = parser.parse_args()

    if args.module not in MODULES:
        sys.exit(f"module_miter: no port settings for {args.module}")
    settings = MODULES[args.module]
    if "clocks" in settings:
        print("\n".join(two_clock_miter(args, settings)))
        return
    clock = settings["clock"]
    reset = settings["reset"]
    tie = settings.get("tie", {})
    follow = settings.get("follow", [])

    # the miter holds the reset in its first step, so a register that the reset
    # loads shows its reset value from then on whatever its initial state; to
    # start register correspondence from equal states, it starts there
    for path in args.reset_init:
        suffix = "_gold" if path == args.gold else "_gate"
        reset_init(path, args.module + suffix, [reset] + follow)

    ports = read_ports(args.gold, args.module + "_gold")
    names = [name for name, _, _ in ports]
    for name in [clock, reset] + list(tie) + follow:
        if name not in names:
            sys.exit(f"module_miter: {args.module} has no port {name}")

    # shared inputs, the outputs compared, macros cut at their pins, and the
    # inputs of cut instances, compared in every step, since their outputs are
    # inputs that both copies share
    boxes = []
    if args.boxes:
        boxes = [line.strip().split("/", 1)[1] + "." for line in open(args.boxes) if "/" in line]
    free = []
    outputs = []
    box_inputs = []
    macros = {}
    for name, direction, width in ports:
        pin = MACRO_PIN.match(name)
        if direction == "output" and any(name.startswith(box) for box in boxes):
            box_inputs.append((name, width))
        elif pin:
            macros.setdefault(pin.group(1), {})[pin.group(2)] = width
        elif ".A_" in name:
            continue
        elif direction == "input" and name not in [clock, reset] + list(tie) + follow:
            free.append((name, width))
        elif direction == "output":
            outputs.append((name, width))
    total = sum(width for _, width in free) or 1

    text = []
    out = text.append
    header = ["  input  logic rst_n"]
    header += [f"  input  logic {local(name)}_free" for name in follow]
    header.append(f"  input  logic [{total - 1}:0] pins")
    for index, (prefix, pins) in enumerate(sorted(macros.items())):
        width = pins["DOUT"]
        header += [f"  input  logic [{width - 1}:0] macro{index}_shared",
                   f"  input  logic [{width - 1}:0] macro{index}_gold_own",
                   f"  input  logic [{width - 1}:0] macro{index}_gate_own"]
    out(f"module {args.top} (")
    out(",\n".join(header))
    out(");")
    out("""
  // one step a phase, with the clock made here; the first cycle is in
  // reset, and the copies see each input of a low step again at the rising
  // step after it, so the gates latch and the registers take one value
  logic clk = 1'b0;
  logic [1:0] age = 2'd0;
  logic rst_n_held;
  logic rst_n_in;""")
    out(f"  logic [{total - 1}:0] pins_held;")
    out(f"  logic [{total - 1}:0] pins_in;")
    for name in follow:
        out(f"  logic {local(name)}_held;")
        out(f"  logic {local(name)}_in;")
    out("""
  always @($global_clock) begin
    clk <= !clk;
    if (age != 2'd3)
      age <= age + 2'd1;
    if (!clk) begin
      rst_n_held <= rst_n;
      pins_held <= pins;""")
    for name in follow:
        out(f"      {local(name)}_held <= {local(name)}_free;")
    out("""    end
  end

  assign rst_n_in = !age[1] ? 1'b0 : clk ? rst_n_held : rst_n;
  assign pins_in = clk ? pins_held : pins;""")
    for name in follow:
        out(f"  assign {local(name)}_in = rst_n_in & (clk ? {local(name)}_held : {local(name)}_free);")
    out("")

    position = total
    for name, width in free:
        out(f"  logic [{width - 1}:0] {local(name)}_in;")
    for name, width in free:
        position -= width
        out(f"  assign {local(name)}_in = pins_in[{position + width - 1}:{position}];")
    out("")
    for copy in ["gold", "gate"]:
        for name, width in outputs + box_inputs:
            out(f"  logic [{width - 1}:0] {local(name)}_{copy};")
        for index, (prefix, pins) in enumerate(sorted(macros.items())):
            for pin, width in sorted(pins.items()):
                out(f"  logic [{width - 1}:0] macro{index}_{copy}_{pin.lower()};")
    out("")

    # a watched register that the mutant removed from the gate copy is
    # connected in the gold copy only
    gate_names = set(names)
    gate_paths = [path for path in args.reset_init if path != args.gold]
    if gate_paths:
        gate_names = {name for name, _, _ in read_ports(gate_paths[0], args.module + "_gate")}
    for name, direction, _ in ports:
        if name not in gate_names and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.watch):
            sys.exit(f"module_miter: the gate copy has no port {name}")

    for copy in ["gold", "gate"]:
        connections = []
        for name, direction, width in ports:
            pin = MACRO_PIN.match(name)
            if copy == "gate" and name not in gate_names:
                continue
            if name == clock:
                value = "clk"
            elif name == reset:
                value = "rst_n_in"
            elif name in tie:
                value = tie[name]
            elif name in follow:
                value = f"{local(name)}_in"
            elif pin:
                index = sorted(macros).index(pin.group(1))
                value = f"macro{index}_{copy}_{pin.group(2).lower()}"
            elif ".A_" in name:
                continue
            elif direction == "input":
                value = f"{local(name)}_in"
            else:
                value = f"{local(name)}_{copy}"
            connections.append(f"    .{ident(name)}({value})")
        out(f"  {args.module}_{copy} {copy} (")
        out(",\n".join(connections))
        out("  );\n")

    # a macro's contents stay equal while both copies write alike, so one
    # access in one cycle leaves one value on both outputs and any other access
    # a value of its own; with MACRO_MEMORY the macro is also a memory that both
    # copies share, written by the gold copy, and a read returns its word; an
    # idle macro holds its output
    for index, (prefix, pins) in enumerate(sorted(macros.items())):
        name = f"macro{index}"
        width = pins["DOUT"]
        write = 1 + pins["ADDR"] + pins["BM"] + pins["DIN"]
        out(f"  // {prefix}")
        out("`ifdef MACRO_MEMORY")
        out(f"  logic [{width - 1}:0] {name}_memory [0:{(1 << pins['ADDR']) - 1}];")
        out("`endif")
        out(f"  logic {name}_same;")
        for copy in ["gold", "gate"]:
            out(f"  logic {name}_{copy}_read;")
            out(f"  logic [{write - 1}:0] {name}_write_{copy};")
        out(f"  assign {name}_same = {name}_gold_men && {name}_gate_men && {name}_gold_wen == {name}_gate_wen")
        out(f"    && {name}_gold_ren == {name}_gate_ren && {name}_gold_addr == {name}_gate_addr;")
        for copy in ["gold", "gate"]:
            out(f"  assign {name}_{copy}_read = {name}_{copy}_men && {name}_{copy}_ren && !{name}_{copy}_wen;")
            out(f"  assign {name}_write_{copy} = !({name}_{copy}_men && {name}_{copy}_wen) ? '0")
            out(f"    : {{1'b1, {name}_{copy}_addr, {name}_{copy}_bm, {name}_{copy}_din & {name}_{copy}_bm}};")
        out("")
        out("  always @($global_clock) begin")
        out("    if (!clk) begin")
        for copy in ["gold", "gate"]:
            out("`ifdef MACRO_MEMORY")
            out(f"      if ({name}_{copy}_read)")
            out(f"        {name}_{copy}_dout <= {name}_memory[{name}_{copy}_addr];")
            out(f"      else if ({name}_{copy}_men)")
            out(f"        {name}_{copy}_dout <= {name}_same ? {name}_shared : {name}_{copy}_own;")
            out("`else")
            out(f"      if ({name}_{copy}_men)")
            out(f"        {name}_{copy}_dout <= {name}_same ? {name}_shared : {name}_{copy}_own;")
            out("`endif")
        out("`ifdef MACRO_MEMORY")
        out(f"      if ({name}_gold_men && {name}_gold_wen)")
        out(f"        {name}_memory[{name}_gold_addr] <= ({name}_memory[{name}_gold_addr] & ~{name}_gold_bm)")
        out(f"          | ({name}_gold_din & {name}_gold_bm);")
        out("`endif")
        out("    end")
        out("  end")
        out("")
        out("  always @* begin")
        out("    if (!clk)")
        out(f"      assert ({name}_write_gold == {name}_write_gate);")
        out("  end")
        out("")

    # a cut module whose every register is cleared by the reset ignores its
    # inputs during reset, so they are compared out of reset only; a watched
    # input is left to the lemmas, which must state when it may differ
    box_inputs = [(name, width) for name, width in box_inputs
                  if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.watch)]
    if box_inputs:
        cleared = args.box_registers and not [line for line in open(args.box_registers) if line.strip()]
        out("  // inputs of the cut instances" + (" out of reset" if cleared else " in every step"))
        out("  always @* begin")
        out("    if (" + ("rst_n_in" if cleared else "1'b1") + ") begin")
        for name, _ in box_inputs:
            out(f"      assert ({local(name)}_gold == {local(name)}_gate);")
        out("    end")
        out("  end")
        out("")

    # lemmas and monitors in the miter's own terms; a line that names
    # NAME_COPY is written once for each copy
    for path in args.lemmas:
        for line in open(path).read().rstrip("\n").split("\n"):
            for copy in (["gold", "gate"] if "_COPY" in line else [""]):
                out(("  " + line.replace("_COPY", "_" + copy)).rstrip())
        out("")

    out("  // every output out of reset, as one property")
    out("  logic outputs_equal;")
    out("")
    terms = [f"{local(name)}_gold == {local(name)}_gate" for name, _ in outputs
             if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.watch)]
    out("  assign outputs_equal = " + "\n    && ".join(terms) + ";")
    out("""
  always @* begin
    if (rst_n_in)
      assert (outputs_equal);
  end

endmodule""")
    print("\n".join(text))


if __name__ == "__main__":
    main()
