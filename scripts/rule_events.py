#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# rules of each carrier-stream, and rules of the whole block
PER_STREAM = {"clip_clear", "clip_read", "seen_clear", "seen_read"}
FAMILIES = ["clip_clear", "clip_read", "drop_clear", "drop_read"]
RULES = []

RULE_LINE = re.compile(r"\bRULE (\w+)(?: cs=([0-3]))? event (\d+)$")
ERROR_LINE = re.compile(r"^(%Error|ERROR\b)|Assertion failed|BENCH (FAIL|ERROR)")


def run_name(path, text):
    match = re.search(r"^BENCH START case (\S+):", text, re.M)
    if match:
        return match.group(1)
    return os.path.basename(path)


def read_log(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    name = run_name(path, text)
    counts = dict.fromkeys(RULES, 0)
    faults = []
    bench_lines = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip()
        if line.startswith("BENCH "):
            bench_lines.append(line)
        if ERROR_LINE.search(line):
            faults.append("line %d: %s" % (number, line.strip()))
        if not re.search(r"\bRULE\b", line):
            continue
        match = RULE_LINE.search(line)
        if not match:
            faults.append("line %d: RULE line not understood: %s" % (number, line.strip()))
            continue
        rule, cs, event = match.groups()
        if rule not in FAMILIES or (rule in PER_STREAM) != (cs is not None):
            faults.append("line %d: RULE line not understood: %s" % (number, line.strip()))
            continue
        key = rule if cs is None else "%s cs=%s" % (rule, cs)
        counts[key] += 1

        # each rule numbers its own events from 1
        if int(event) != counts[key]:
            faults.append("line %d: %s event %s follows %d events" % (number, key, event, counts[key] - 1))
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        faults.append("last BENCH line is %s, not BENCH PASS" % (bench_lines[-1] if bench_lines else "missing"))
    return name, counts, faults


def main():
    parser = argparse.ArgumentParser(description="Count the same-edge rule events in bench run logs.")
    parser.add_argument("--folder", default="build/signoff/function/bench", help="folder of run logs")
    parser.add_argument("--glob", default="run*.log", help="log file pattern inside the folder")
    parser.add_argument("--rules", nargs="+", default=FAMILIES, help="rule families that the logs must meet")
    args = parser.parse_args()

    FAMILIES[:] = args.rules
    for family in FAMILIES:
        RULES.extend(["%s cs=%d" % (family, cs) for cs in range(4)] if family in PER_STREAM else [family])

    paths = sorted(glob.glob(os.path.join(args.folder, args.glob)))
    if not paths:
        print("FAIL no log matches %s in %s" % (args.glob, args.folder))
        return 1

    rows = []
    failed = False
    for path in paths:
        name, counts, faults = read_log(path)
        rows.append((name, counts))
        for fault in faults:
            print("FAIL %s: %s" % (os.path.basename(path), fault))
            failed = True

    # table
    headers = [rule.replace(" cs=", "/") for rule in RULES]
    width = max(len("total"), max(len(name) for name, _ in rows))
    print("%-*s %s" % (width, "run", " ".join("%12s" % header for header in headers)))
    totals = dict.fromkeys(RULES, 0)
    for name, counts in rows:
        print("%-*s %s" % (width, name, " ".join("%12d" % counts[rule] for rule in RULES)))
        for rule in RULES:
            totals[rule] += counts[rule]
    print("%-*s %s" % (width, "total", " ".join("%12d" % totals[rule] for rule in RULES)))

    for rule in RULES:
        if totals[rule] == 0:
            print("MISS %s: no event in any run" % rule)
            failed = True
    print("rule-events: %s (%d logs in %s)" % ("FAIL" if failed else "pass", len(paths), args.folder))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
