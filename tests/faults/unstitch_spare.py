#!/usr/bin/env python3
# deliberate test bug: a spare flip-flop is put to use without a stitch in the final DEF. Its
# clock pin leaves its group's tie-low net for the clock net of a functional flip-flop, and its
# scan input and output stay on the tie net and open, as a change that forgot the chain would
# leave it. Where a spare flip-flop is already in use, the first one is taken off its chain
# instead, its successor's scan input going back to the net that fed the spare.
import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/results/6_final.def"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

lines = open(DEF).read().split("\n")

# each net's connection lines, up to its first option
spans = {}
net_of = {}
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
index = start + 1
while not lines[index].startswith("END NETS"):
    line = lines[index]
    if line.startswith("    - "):
        name = line.split()[1]
        cursor = index
        span = []
        while True:
            span.append(cursor)
            text = lines[cursor]
            if " + " in text or ";" in text or lines[cursor + 1].lstrip().startswith(("+", "- ")):
                break
            cursor += 1
        spans[name] = span
        for cursor in span:
            for connection in CONNECTION.findall(lines[cursor]):
                net_of[connection] = name
    index += 1

used = sorted(inst for (inst, pin), net in net_of.items()
              if re.fullmatch(r"spare_\d+_\d+_dff_\d+", inst) and pin == "CLK"
              and not re.fullmatch(r"spare_\d+_\d+_low_\d+", net))
if not used:
    spares = sorted(inst for (inst, pin), net in net_of.items()
                    if re.fullmatch(r"spare_\d+_\d+_dff_\d+", inst) and pin == "CLK")
    clocked = sorted((inst, net) for (inst, pin), net in net_of.items()
                     if pin == "CLK" and not inst.startswith("spare_") and "_DFF_" in inst)
    if not spares or not clocked:
        sys.exit(f"unstitch_spare: no spare flip-flop or no clocked flip-flop in {DEF}")
    spare = spares[0]
    tie = net_of[(spare, "CLK")]
    clock = clocked[0][1]
    pattern = re.compile(r"\s*\(\s*" + re.escape(spare) + r"\s+CLK\s*\)")
    for cursor in spans[tie]:
        lines[cursor], count = pattern.subn("", lines[cursor], count=1)
        if count:
            break
    else:
        sys.exit(f"unstitch_spare: ( {spare} CLK ) not found on {tie}")
    first = spans[clock][0]
    head = "    - " + clock
    lines[first] = head + f" ( {spare} CLK )" + lines[first][len(head):]
    open(DEF, "w").write("\n".join(lines))
    print(f"unstitch_spare: {spare} CLK moved from {tie} to {clock}, left off every chain")
    sys.exit(0)
spare = used[0]
scan_in = net_of[(spare, "SCD")]
scan_out = net_of[(spare, "Q")]
successors = [inst for (inst, pin), net in net_of.items() if net == scan_out and pin == "SCD"]
if len(successors) != 1:
    sys.exit(f"unstitch_spare: {spare} feeds {len(successors)} scan inputs")
successor = successors[0]

# the successor's scan input leaves the spare's output for the spare's own scan input
pattern = re.compile(r"\s*\(\s*" + re.escape(successor) + r"\s+SCD\s*\)")
for cursor in spans[scan_out]:
    lines[cursor], count = pattern.subn("", lines[cursor], count=1)
    if count:
        break
else:
    sys.exit(f"unstitch_spare: ( {successor} SCD ) not found on {scan_out}")
first = spans[scan_in][0]
head = "    - " + scan_in
lines[first] = head + f" ( {successor} SCD )" + lines[first][len(head):]

open(DEF, "w").write("\n".join(lines))
print(f"unstitch_spare: {successor} SCD moved from {scan_out} to {scan_in}, {spare} left off its chain")
