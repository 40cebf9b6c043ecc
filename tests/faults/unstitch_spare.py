#!/usr/bin/env python3
# deliberate test bug: the first spare flip-flop put to use is taken off its scan chain in the final
# DEF, its successor's scan input going back to the net that fed the spare, as a stitch that was
# forgotten would leave it
import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/eco12/results/6_final.def"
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
    sys.exit(f"unstitch_spare: no spare flip-flop of {DEF} is in use")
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
