#!/usr/bin/env python3
"""Ports that differ at the failing step of a miter trace, or else at its first
difference out of reset."""

import sys


def read_vcd(path):
    names = {}
    depth = 0
    steps = []
    values = {}
    with open(path) as vcd:
        words = vcd.read().split()
    position = 0
    while position < len(words):
        word = words[position]
        if word == "$scope":
            depth += 1
            position += 4
        elif word == "$upscope":
            depth -= 1
            position += 2
        elif word == "$var":
            if depth <= 1:
                names.setdefault(words[position + 4], words[position + 3])
            position = words.index("$end", position) + 1
        elif word.startswith("$"):
            position = words.index("$end", position) + 1
        elif word.startswith("#"):
            steps.append(dict(values))
            position += 1
        elif word[0] in "bBrR":
            values[words[position + 1]] = word[1:]
            position += 2
        else:
            values[word[1:]] = word[0]
            position += 1
    steps.append(dict(values))
    return names, steps


def number(text):
    return int(text, 2) if text and set(text) <= {"0", "1"} else None


def two_clock(names, steps, ports, failing, clocks):
    """In the two-clock miter the difference is placed by the rising edges of
    each clock up to the failing step."""
    edges = {clock: 0 for clock in clocks}
    last = {}
    for values in steps:
        for clock in clocks:
            level = values.get(names[clock])
            if level == "1" and last.get(clock) == "0":
                edges[clock] += 1
            last[clock] = level
        if number(values.get(names["smt_step"])) != failing:
            continue
        for port in ports:
            gold = number(values.get(names[port + "_gold"]))
            gate = number(values.get(names[port + "_gate"]))
            if gold is None or gate is None or gold == gate:
                continue
            difference = gold ^ gate
            low = (difference & -difference).bit_length() - 1
            high = difference.bit_length() - 1
            when = " and ".join(f"{edges[clock]} {clock} edges" for clock in clocks)
            print(f"step {failing}, after {when}: "
                  f"{port}[{high}:{low}] differs (gold {(gold >> low) & ((1 << (high - low + 1)) - 1):#x}, "
                  f"gate {(gate >> low) & ((1 << (high - low + 1)) - 1):#x})")
            return 0
    print("trace: no port differs at the failing step")
    return 1


def main():
    names, steps = read_vcd(sys.argv[1])
    failing = int(sys.argv[2]) if len(sys.argv) > 2 else None
    ports = sorted(name[:-5] for name in names if name.endswith("_gold") and name[:-5] + "_gate" in names)
    if not ports or "smt_step" not in names:
        print("trace: no gold and gate ports or no step counter")
        return 1
    if failing is None:
        failing = max(number(values.get(names["smt_step"])) or 0 for values in steps)
    clocks = sorted(name for name in names if name.startswith("clk_"))
    if clocks and "rst_n" not in names:
        # the ports that the failing assertion names come first
        assertion = sys.argv[3] if len(sys.argv) > 3 else ""
        named = [port for port in ports if port + "_gold" in assertion or port + "_gate" in assertion]
        return two_clock(names, steps, named + [port for port in ports if port not in named], failing, clocks)
    released = None
    for values in steps:
        step = number(values.get(names["smt_step"]))
        in_reset = values.get(names.get("rst_n_in", names["rst_n"])) != "1" or (number(values.get(names["age"])) or 0) < 2
        if in_reset and step != failing:
            continue
        if released is None and not in_reset:
            released = step
        if failing is not None and step != failing:
            continue
        for port in ports:
            gold = number(values.get(names[port + "_gold"]))
            gate = number(values.get(names[port + "_gate"]))
            if gold is None or gate is None or gold == gate:
                continue
            difference = gold ^ gate
            low = (difference & -difference).bit_length() - 1
            high = difference.bit_length() - 1
            when = "in reset" if in_reset else f"clock cycle {(step - released) // 2} after reset"
            print(f"step {step}, {when}: "
                  f"{port}[{high}:{low}] differs (gold {(gold >> low) & ((1 << (high - low + 1)) - 1):#x}, "
                  f"gate {(gate >> low) & ((1 << (high - low + 1)) - 1):#x})")
            return 0
    print("trace: no port differs out of reset")
    return 1


if __name__ == "__main__":
    sys.exit(main())
