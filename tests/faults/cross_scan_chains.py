#!/usr/bin/env python3
# deliberate test bug: chains 5 and 6 of the final DEF cross halfway, each flop there taking its
# scan input from the other chain, as a stitch that mixed two chains up would leave them
import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/results/6_final.def"
CHAINS = (5, 6)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REPEATER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")

lines = open(DEF).read().split("\n")

# components
masters = {}
start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
for line in lines[start + 1:]:
    if line.startswith("END COMPONENTS"):
        break
    words = line.split()
    if len(words) > 2 and words[0] == "-":
        masters[words[1]] = words[2]

# net connections, from each net's first line up to its first option
nets = {}
net_of = {}
header = {}
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
index = start + 1
while not lines[index].startswith("END NETS"):
    line = lines[index]
    if line.startswith("    - "):
        name = line.split()[1]
        span = []
        cursor = index
        while True:
            text = lines[cursor]
            cut = min([position for position in (text.find(" + "), text.find(";")) if position >= 0], default=-1)
            span.append(text if cut < 0 else text[:cut])
            if cut >= 0 or lines[cursor + 1].lstrip().startswith(("+", "- ")):
                break
            cursor += 1
        connections = CONNECTION.findall(" ".join(span)[len("    - " + name):])
        nets[name] = connections
        header[name] = index
        for connection in connections:
            net_of[connection] = name
    index += 1


def next_flop(net, bit):
    # breadth first through repeaters, since a flop's output may also feed logic through them
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if pin == "SCD":
                return inst
            if inst == "PIN" and pin == f"scan_out[{bit}]":
                return "PIN"
        for inst, pin in nets[net]:
            master = masters.get(inst, "")
            output = (inst, "Y" if "_inv_" in master else "X")
            if pin == "A" and REPEATER.match(master) and output in net_of:
                queue.append(net_of[output])
    return None


def chain(bit):
    flops = []
    net = net_of[("PIN", f"scan_in[{bit}]")]
    while True:
        flop = next_flop(net, bit)
        if flop == "PIN":
            return flops
        if flop is None or flop in flops:
            sys.exit(f"cross scan chains: chain {bit} cannot be traced after {flops[-1] if flops else 'scan_in'}")
        flops.append(flop)
        net = net_of[(flop, "Q")]


first, second = (chain(bit) for bit in CHAINS)
middle = min(len(first), len(second)) // 2
flop_a, flop_b = first[middle], second[middle]
net_a, net_b = net_of[(flop_a, "SCD")], net_of[(flop_b, "SCD")]


def move(flop, old, new):
    pattern = re.compile(r"\(\s*" + re.escape(flop) + r"\s+SCD\s*\)\s?")
    line, count = pattern.subn("", lines[header[old]], count=1)
    if count != 1:
        sys.exit(f"cross scan chains: {flop} SCD is not on the first line of net {old}")
    lines[header[old]] = line
    prefix = "    - " + new + " "
    lines[header[new]] = prefix + f"( {flop} SCD ) " + lines[header[new]][len(prefix):]


move(flop_a, net_a, net_b)
move(flop_b, net_b, net_a)
with open(DEF, "w") as out:
    out.write("\n".join(lines))
print(f"cross scan chains: flop {middle} of chain {CHAINS[0]} ({flop_a}) now on net {net_b}, "
      f"of chain {CHAINS[1]} ({flop_b}) on net {net_a}")
