#!/usr/bin/env python3
# deliberate test bug: in the final DEF, the spare gate that decodes the clear of a CLIP_SEEN bit
# takes the write decode of CLIP_COUNT 0 in place of the STATUS write, a cut that signatures of
# random vectors cannot tell apart, since both decodes are true for one address in 65,536
import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/eco12/results/6_final.def"
RIGHT = "u_regs._0585_"
WRONG = "u_regs.eco_net__0188_"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

lines = open(DEF).read().split("\n")
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
heads = {}
for index in range(start + 1, len(lines)):
    if lines[index].startswith("END NETS"):
        break
    if lines[index].startswith("    - "):
        heads[lines[index].split()[1]] = index

for name in (RIGHT, WRONG):
    if name not in heads:
        sys.exit(f"wrong_clear_decode: no net {name} in {DEF}")
pins = [pin for pin in CONNECTION.findall(lines[heads[RIGHT]]) if re.fullmatch(r"spare_\d+_\d+_nand2_\d+", pin[0])]
if not pins:
    sys.exit(f"wrong_clear_decode: no spare nand2 on {RIGHT}")
inst, pin = pins[0]
lines[heads[RIGHT]] = re.sub(r"\s*\(\s*" + re.escape(inst) + r"\s+" + pin + r"\s*\)", "", lines[heads[RIGHT]], count=1)
head = "    - " + WRONG
lines[heads[WRONG]] = head + f" ( {inst} {pin} )" + lines[heads[WRONG]][len(head):]

open(DEF, "w").write("\n".join(lines))
print(f"wrong_clear_decode: {inst}/{pin} moved from {RIGHT} to {WRONG}")
