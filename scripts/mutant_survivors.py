#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import sys
import textwrap

COLUMNS = ["number", "draw", "verdict", "run", "change"]
VERDICTS = {"caught", "survived", "equivalent", "set aside"}
CHANGE = re.compile(r"^(?:[\w./-]*/)?(rtl/(\w+)\.sv):(\d+): (.+)$")
SURVIVOR_NOTE = re.compile(r"^survivor (\d+) \((all|control)\): (.+)$")
START_LINE = re.compile(r"^BENCH START case (\w+):")
RESULT_LINE = re.compile(r"^BENCH (PASS|FAIL)$")
TEST_ARG = re.compile(r"\+test=(\w+)")
RUN_SCRIPT = re.compile(r"^test=(\w+)[,.]")


class DrawError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise DrawError("%s: missing" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


def short_change(match):
    return "%s:%s: %s" % (match.group(1), match.group(3), match.group(4))


def read_rows(folder):
    path = os.path.join(folder, "mutants", "mutants.csv")
    text = read_text(path)
    if not text.endswith("\n"):
        raise DrawError("%s: last line is not terminated, the file may be cut short" % path)
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] != COLUMNS:
        raise DrawError("%s: header is not %s" % (path, ",".join(COLUMNS)))
    mutants = []
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise DrawError("%s line %d: %d fields, expected %d" % (path, line, len(row), len(COLUMNS)))
        entry = dict(zip(COLUMNS, row))
        if not entry["number"].isdigit():
            raise DrawError("%s line %d: mutant number %r" % (path, line, entry["number"]))
        if entry["draw"] not in ("all", "control"):
            raise DrawError("%s line %d: draw %r" % (path, line, entry["draw"]))
        if entry["verdict"] not in VERDICTS:
            raise DrawError("%s line %d: verdict %r" % (path, line, entry["verdict"]))
        match = CHANGE.match(entry["change"])
        if not match:
            raise DrawError("%s line %d: change not understood: %s" % (path, line, entry["change"]))
        entry["file"], entry["module"], entry["line"] = match.group(1), match.group(2), int(match.group(3))
        # the check names the file by its path in the build folder of the draw, which differs
        # between machines, so the table keeps the path from rtl/ on
        entry["change"] = short_change(match)
        mutants.append(entry)
    if not mutants:
        raise DrawError("%s: no mutants" % path)
    return mutants


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
        check = report["checks"]["mutants"]
        notes = check["notes"]
    except (ValueError, KeyError, TypeError) as error:
        raise DrawError("%s: no mutants check with notes (%s)" % (path, error))
    survivors = {}
    for note in notes:
        match = SURVIVOR_NOTE.match(note)
        if match:
            change = CHANGE.match(match.group(3))
            if not change:
                raise DrawError("%s: change not understood: %s" % (path, match.group(3)))
            survivors[int(match.group(1))] = (match.group(2), short_change(change))
    return check["status"], survivors


def bench_runs(folder):
    scripts = sorted(glob.glob(os.path.join(folder, "mutants", "bench0", "*.sh")))
    if not scripts:
        raise DrawError("%s: no bench run scripts" % os.path.join(folder, "mutants", "bench0"))
    names = []
    for script in scripts:
        match = RUN_SCRIPT.match(os.path.basename(script))
        if not match:
            raise DrawError("%s: run name has no test" % script)
        names.append(match.group(1))
    return names


def last_run(folder, number):
    log = os.path.join(folder, "mutants", "runs", "%d.log" % number)
    command = read_text(log + ".cmd")
    tests = TEST_ARG.findall(command)
    if len(tests) != 1:
        raise DrawError("%s.cmd: %d +test= arguments" % (log, len(tests)))
    if "+signoff_mutant=%d" % number not in command:
        raise DrawError("%s.cmd: does not select mutant %d" % (log, number))
    started = []
    results = []
    for line in read_text(log).splitlines():
        line = line.strip()
        match = START_LINE.match(line)
        if match:
            started.append(match.group(1))
        match = RESULT_LINE.match(line)
        if match:
            results.append(match.group(1))
    if started != tests:
        raise DrawError("%s: cases started %s, the command runs %s" % (log, started or "none", tests))
    if not results:
        raise DrawError("%s: no BENCH PASS or BENCH FAIL line" % log)
    return tests[0], results[-1]


def read_draw(seed, folder):
    mutants = read_rows(folder)
    status, noted = read_report(folder)
    survivors = [entry for entry in mutants if entry["verdict"] == "survived"]
    listed = {int(entry["number"]): (entry["draw"], entry["change"]) for entry in survivors}
    if listed != noted:
        raise DrawError("%s: survivors in mutants.csv %s differ from report.json %s"
                        % (folder, sorted(listed), sorted(noted)))
    runs = bench_runs(folder)
    for entry in survivors:
        test, result = last_run(folder, int(entry["number"]))
        if result != "PASS":
            raise DrawError("%s: survivor %s ends its last run (%s) with BENCH %s"
                            % (folder, entry["number"], test, result))
        if test not in runs:
            raise DrawError("%s: survivor %s ran %s, which is not a bench run" % (folder, entry["number"], test))
        entry["last"] = test
        entry["seed"] = seed
    return {"seed": seed, "folder": folder, "status": status, "runs": runs, "survivors": survivors,
            "counts": {verdict: sum(1 for entry in mutants if entry["verdict"] == verdict) for verdict in VERDICTS}}


def literal(text):
    return "``%s``" % text.replace("``", "`")


def write_table(draws, out):
    lines = []
    lines.append("Surviving mutants of the mutation draws")
    lines.append("=======================================")
    lines.append("")
    lines.append(".. generated by scripts/mutant_survivors.py from the draws' output folders, do not edit")
    lines.append("")
    total = sum(len(draw["survivors"]) for draw in draws)
    lines += textwrap.wrap("The table lists every mutant that the mutation check left as a survivor in "
                           "%d draws (%d survivors), with the change as the check prints it (the file from rtl/ on). The check counts a "
                           "mutant as a survivor when no run of the bench fails or hangs on it, and keeps the "
                           "log of its last run only, which the last column names with its result."
                           % (len(draws), total), 80)
    lines.append("")
    for draw in draws:
        counts = draw["counts"]
        lines += textwrap.wrap("Seed %s (%s, mutants check %s): %d caught, %d survived, %d equivalent, %d set aside. "
                               "Bench runs: %s."
                               % (draw["seed"], draw["folder"], draw["status"], counts["caught"], counts["survived"],
                                  counts["equivalent"], counts["set aside"], ", ".join(draw["runs"])), 80,
                               break_on_hyphens=False)
        lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for head in ("Seed", "Mutant", "Module", "Change", "Bench runs"):
        lines.append("   %s - %s" % ("*" if head == "Seed" else " ", head))
    for draw in draws:
        for entry in sorted(draw["survivors"], key=lambda item: int(item["number"])):
            lines.append("   * - %s" % entry["seed"])
            lines.append("     - %s (%s)" % (entry["number"], entry["draw"]))
            lines.append("     - %s" % literal(entry["module"]))
            lines.append("     - %s" % literal(entry["change"]))
            lines.append("     - %d runs, last %s (BENCH PASS)" % (len(draw["runs"]), entry["last"]))
    text = "\n".join(lines) + "\n"
    if out == "-":
        sys.stdout.write(text)
    else:
        with open(out, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="table of the surviving mutants of mutation draws")
    parser.add_argument("draws", nargs="+", metavar="SEED=FOLDER",
                        help="the draw's seed and the folder given to its --out")
    parser.add_argument("-o", "--out", default="-", help="the RST file to write (default: standard output)")
    args = parser.parse_args()
    draws = []
    try:
        for item in args.draws:
            seed, _, folder = item.partition("=")
            if not seed.isdigit() or not folder:
                raise DrawError("%r is not SEED=FOLDER" % item)
            draws.append(read_draw(int(seed), folder))
    except DrawError as error:
        print("mutant_survivors: %s" % error, file=sys.stderr)
        return 1
    write_table(draws, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
