#!/usr/bin/env python3
"""Which metal and via layers differ between two DEFs of one placement, net by net.

Each net's wiring is split into its route elements (a wire, a via or a patch); an element that is
in one DEF and not the other counts on its routing layer, and a via on its cut layer as well.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

ELEMENT_START = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+")


def via_layer(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"(?i)(topvia\d|via\d|cont)", name)
    if not match:
        return None
    word = match.group(1).lower()
    return {"cont": "Cont"}.get(word, word.replace("topvia", "TopVia").replace("via", "Via"))


def read_def(path):
    text = open(path).read()
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for block in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            layers = re.search(r"\+\s+LAYERS\s+\S+\s+(\S+)\s+\S+", block)
            if name and layers:
                vias[name.group(1)] = layers.group(1)
    wiring = {}
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(r"^%s \d+ ;(.*?)^END %s" % (kind, kind), text, re.M | re.S)
        if not section:
            sys.exit(f"changed_layers: {path} has no {kind} section")
        for statement in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            net = (kind, head.group(1))
            elements = Counter()
            parts = ELEMENT_START.split(statement)
            for part in parts[1:]:
                part = re.split(r"\s\+\s", part)[0]
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                vias_here = [word for word in words[1:] if not re.match(r"^[-\d*()]|^RECT$|^MASK$|^\d", word)]
                layers = {layer}
                for via in vias_here:
                    cut = via_layer(via, vias)
                    if cut:
                        layers.add(cut)
                elements[(" ".join(words), frozenset(layers))] += 1
            wiring[net] = elements
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    added = Counter()
    removed = Counter()
    nets = defaultdict(set)
    changed_nets = set()
    for net in sorted(set(before) | set(after)):
        old = before.get(net, Counter())
        new = after.get(net, Counter())
        if old == new:
            continue
        changed_nets.add(net)
        for (element, layers), count in (new - old).items():
            for layer in layers:
                added[layer] += count
                nets[layer].add(net)
        for (element, layers), count in (old - new).items():
            for layer in layers:
                removed[layer] += count
                nets[layer].add(net)

    lines = [f"layers changed between {args.before} and {args.after}",
             f"nets with changed wiring: {len(changed_nets)} "
             f"(special nets {sum(1 for kind, _ in changed_nets if kind == 'SPECIALNETS')})",
             f"{'layer':<10} {'nets':>6} {'elements added':>15} {'elements removed':>17}"]
    for layer in sorted(nets):
        lines.append(f"{layer:<10} {len(nets[layer]):6d} {added[layer]:15d} {removed[layer]:17d}")
    lines.append("layers changed: " + (", ".join(sorted(nets)) if nets else "none"))
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
