#!/usr/bin/env python3
"""Writes doc/hold_report.rst from a sign-off slack run, the stage instance lists and the hold
path lists. Any missing mode, corner, figure or file, and any line that does not parse, stops it."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CORNER_NAMES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
STAGES = ["1_floorplan", "2_place", "3_cts", "4_route", "4_eco", "5_final"]
STAGE_NAMES = {
    "2_place": "placement (setup repair)",
    "3_cts": "clock tree",
    "4_route": "route",
    "4_eco": "ECO",
    "5_final": "final",
}
HOLD_NAME = re.compile(r"hold[0-9]+")
REPAIR_MARGIN = 0.03
MACRO_UNCERTAINTY = 0.12
AREA_LIMIT = 2.0
CATEGORIES = [
    ("into_macro", "data", "into the SRAM inputs"),
    ("out_of_macro", "data", "out of the SRAM outputs"),
    ("into_correlator", "data", "into the correlator accumulators, data"),
    ("into_correlator", "scan", "into the correlator accumulators, scan"),
    ("into_cmac", "data", "into the CMAC accumulators, data"),
    ("into_cmac", "scan", "into the CMAC accumulators, scan"),
]


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def ns(value, digits=4):
    return f"{value:+.{digits}f}"


# sign-off figures and worst paths

def read_signoff(folder):
    report_file = folder / "report.json"
    if not report_file.is_file():
        fail(f"{report_file} not found")
    report = json.loads(report_file.read_text())
    checks = report.get("checks", {})
    if "slack" not in checks:
        fail(f"{report_file}: no slack check")
    if checks["slack"].get("status") is None:
        fail(f"{report_file}: slack check has no status")
    items = {item["name"]: item for item in checks["slack"].get("items", [])}
    figures = report.get("figures", {})
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            key = f"hold_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"{report_file}: figure {key} missing")
            for name in (f"hold/{mode}/{corner}", f"output_hold/{mode}/{corner}"):
                if name not in items:
                    fail(f"{report_file}: item {name} missing")
            timing = folder / "timing" / mode / corner
            endpoints = read_endpoint_slacks(timing / "sta.tsv")
            worst = read_worst_path(timing / "hold.rpt")
            item = items[f"hold/{mode}/{corner}"]
            match = re.match(r"(-?[0-9.e+-]+) ns \(at least [^)]*\), (\S+) to (\S+)$", item["text"])
            if not match:
                fail(f"{report_file}: item hold/{mode}/{corner} reads '{item['text']}'")
            item_slack = number(match.group(1), f"hold/{mode}/{corner}")
            # the worst path report and the sign-off item must name the same end
            if worst["endpoint_pin"] != match.group(3) or abs(worst["slack"] - item_slack) > 1e-4:
                fail(f"{timing / 'hold.rpt'}: worst path {worst['endpoint_pin']} {worst['slack']} is not "
                     f"the sign-off item's {match.group(3)} {item_slack}")
            register = [slack for kind, slack in endpoints if kind == "hold"]
            output = [slack for kind, slack in endpoints if kind == "output hold"]
            if not register or not output:
                fail(f"{timing / 'sta.tsv'}: no hold or output hold endpoints")
            if abs(min(register) - item_slack) > 1e-4:
                fail(f"{timing / 'sta.tsv'}: least hold slack {min(register)} is not the item's {item_slack}")
            every = register + output
            results[mode, corner] = {
                "figure": figures[key],
                "status": item["status"],
                "output_item": items[f"output_hold/{mode}/{corner}"],
                "endpoints": len(every),
                "worst": min(every),
                "tns": sum(slack for slack in every if slack < 0),
                "violators": sum(1 for slack in every if slack < 0),
                "path": worst,
            }
    return report, results


def read_endpoint_slacks(path):
    if not path.is_file():
        fail(f"{path} not found")
    rows = []
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number_}: slack row has {len(fields)} fields")
        if fields[2] in ("hold", "output hold"):
            rows.append((fields[2], number(fields[4], f"{path}:{number_}")))
    return rows


def read_worst_path(path):
    if not path.is_file():
        fail(f"{path} not found")
    blocks = re.split(r"\n(?=Startpoint: )", path.read_text())
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        paths.append(parse_path(block, path))
    if not paths:
        fail(f"{path}: no paths")
    checked = [entry for entry in paths if entry["group"] != "asynchronous" and not entry["to_port"]]
    if not checked:
        fail(f"{path}: no register hold path")
    return min(checked, key=lambda entry: entry["slack"])


TERMS = re.compile(r"^\s+(?:-?[0-9.]+\s+){1,2}(?:[v^] )?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:propagated|ideal)\)|input external delay|output external delay|"
                   r"clock uncertainty|clock reconvergence pessimism|library hold time|library removal time|"
                   r"data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
PIN_LINE = re.compile(r"^(?:\s+\S+){0,3}\s+(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+) \((\S+)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\((?:rising|falling|removal|recovery|"
                    r"hold|input|output|internal|asynchronous)[^)]*\)$|^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+"
                    r"Description$|^-+$|^$")


def parse_path(block, path):
    lines = block.splitlines()
    where = f"{path}: path from {lines[0][12:]}"
    start = re.match(r"Startpoint: (\S+)", lines[0])
    end = re.search(r"^Endpoint: (\S+)(?: \(([^)]*)\))?\n\s*(?:\(([^)]*)\))?", block, re.M)
    group = re.search(r"^Path Group: (\S+)", block, re.M)
    kind = re.search(r"^Path Type: (\S+)", block, re.M)
    slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    arrival = re.search(r"^\s+(-?[0-9.]+)\s+data arrival time", block, re.M)
    required = re.search(r"^\s+(-?[0-9.]+)\s+data required time", block, re.M)
    if not (start and end and group and kind and slack and arrival and required):
        fail(f"{where}: header, arrival, required time or slack not found")
    if kind.group(1) != "min":
        fail(f"{where}: path type {kind.group(1)}, not min")
    endpoint = end.group(1)
    description = (end.group(2) or "") + (end.group(3) or "")
    to_port = "output port" in description
    key = [next(line for line in lines if line.startswith("Fanout"))]
    launched = arrival_seen = False
    endpoint_pin = None
    for line in lines:
        line = line.rstrip()
        match = PIN_LINE.match(line)
        if match:
            pin, cell = match.group(3), match.group(4)
            instance = pin.rsplit("/", 1)[0]
            if not arrival_seen:
                if instance == start.group(1):
                    launched = True
                if launched and (instance in (start.group(1), endpoint) or HOLD_NAME.fullmatch(instance)
                                 or cell.startswith("sg13g2_dlygate")):
                    key.append(line)
                if instance == endpoint:
                    endpoint_pin = pin
            elif instance == endpoint:
                key.append(line)
            continue
        term = TERMS.match(line)
        if term:
            if term.group(1) == "data arrival time":
                arrival_seen = True
            if term.group(1) in ("clock uncertainty", "clock reconvergence pessimism", "library hold time",
                                 "library removal time", "slack (MET)", "slack (VIOLATED)"):
                key.append(line)
            elif term.group(1) in ("data arrival time", "data required time") \
                    and not any(term.group(1) in entry for entry in key):
                key.append(line)
            continue
        if not HEADER.match(line):
            fail(f"{where}: line '{line}' does not parse")
    if to_port:
        endpoint_pin = endpoint
    if endpoint_pin is None:
        fail(f"{where}: endpoint pin not found in the data path")
    return {
        "startpoint": start.group(1),
        "endpoint": endpoint,
        "endpoint_pin": endpoint_pin,
        "group": group.group(1),
        "to_port": to_port,
        "slack": number(slack.group(1), where),
        "arrival": number(arrival.group(1), where),
        "required": number(required.group(1), where),
        "key": key,
    }


# hold cells by stage

def read_instances(path):
    if not path.is_file():
        fail(f"{path} not found")
    cells = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split(" ")
        if len(fields) != 5 or fields[3] not in ("cell", "macro", "filler") \
                or fields[4] not in ("signal", "clock", "power", "ground", "reset", "scan", "tieoff", "none",
                                     "analog"):
            fail(f"{path}:{number_}: '{line}' does not parse")
        cells[fields[0]] = (fields[1], number(fields[2], f"{path}:{number_}"), fields[3], fields[4])
    if not cells:
        fail(f"{path}: no instances")
    return cells


def is_hold_cell(name, entry):
    master, _, kind, driven = entry
    return kind == "cell" and driven == "signal" and (HOLD_NAME.fullmatch(name) or master.startswith("sg13g2_dlygate"))


def hold_cells_by_stage(folder):
    lists = {stage: read_instances(folder / f"{stage}.txt") for stage in STAGES}
    final = lists[STAGES[-1]]
    total_area = sum(area for _, area, kind, _ in final.values() if kind == "cell")
    if total_area <= 0:
        fail("no cell area in the final database")
    rows = []
    attributed = {}
    for before, stage in zip(STAGES, STAGES[1:]):
        previous, current = lists[before], lists[stage]
        inserted = [name for name, entry in current.items() if is_hold_cell(name, entry) and name not in previous]
        sized = [name for name, entry in current.items()
                 if is_hold_cell(name, entry) and name in previous and not is_hold_cell(name, previous[name])]
        removed = [name for name, entry in previous.items() if is_hold_cell(name, entry) and name not in current]
        for name in inserted + sized:
            attributed.setdefault(name, (stage, "inserted" if name in inserted else "sized"))
        rows.append((stage, len(inserted), len(sized), len(removed)))
    hold = {name: entry for name, entry in final.items() if is_hold_cell(name, entry)}
    survivors = {}
    for name, entry in hold.items():
        if name not in attributed:
            fail(f"hold cell {name} of the final database appears in no stage")
        stage, how = attributed[name]
        row = survivors.setdefault((stage, how), [0, 0.0])
        row[0] += 1
        row[1] += entry[1]
    masters = {}
    for name, entry in hold.items():
        row = masters.setdefault((entry[0], "named" if HOLD_NAME.fullmatch(name) else "sized"), [0, 0.0])
        row[0] += 1
        row[1] += entry[1]
    named = {name: entry for name, entry in final.items()
             if entry[2] == "cell" and HOLD_NAME.fullmatch(name)}
    clock_delay = sum(1 for name, entry in final.items()
                      if entry[2] == "cell" and entry[3] == "clock" and entry[0].startswith("sg13g2_dlygate"))
    return {
        "stages": rows,
        "survivors": survivors,
        "masters": masters,
        "count": len(hold),
        "area": sum(entry[1] for entry in hold.values()),
        "named_count": len(named),
        "named_area": sum(entry[1] for entry in named.values()),
        "total_area": total_area,
        "clock_delay_cells": clock_delay,
    }


# hold beside the scheduled groups

def read_paths(path, mode):
    if not path.is_file():
        fail(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path}: incomplete, no end line")
    if lines[0] != f"# mode {mode} corner fast_1p32V_m40C":
        fail(f"{path}: first line '{lines[0]}' names another mode or corner")
    groups, paths, cells, hold_count = {}, [], [], None
    for number_, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        where = f"{path}:{number_}"
        if fields[0] == "group" and len(fields) == 3:
            groups[fields[1]] = int(fields[2])
        elif fields[0] == "hold_cells" and len(fields) == 2:
            hold_count = int(fields[1])
        elif fields[0] == "path" and len(fields) == 10:
            paths.append({
                "category": fields[1], "endpoint": fields[2], "kind": fields[3], "end_group": fields[4],
                "startpoint": fields[5], "start_group": fields[6], "slack": number(fields[7], where),
                "added": number(fields[8], where), "cells": int(fields[9]),
            })
        elif fields[0] == "cell" and len(fields) == 10:
            constrained = fields[9] != "unconstrained"
            cells.append({
                "name": fields[1], "master": fields[2], "loads": fields[3].split(","),
                "start_group": fields[5], "end_group": fields[7], "kind": fields[8],
                "slack": number(fields[9], where) if constrained else None,
            })
        else:
            fail(f"{where}: '{line}' does not parse")
    for group in ("macro", "correlator", "cmac"):
        if not groups.get(group):
            fail(f"{path}: group {group} empty or missing")
    if hold_count is None or hold_count != len(cells):
        fail(f"{path}: {len(cells)} hold cell rows for {hold_count} hold cells")
    for category in ("into_correlator", "into_cmac", "out_of_macro"):
        if not any(entry["category"] == category for entry in paths):
            fail(f"{path}: no {category} paths")
    if mode == "func" and not any(entry["category"] == "into_macro" for entry in paths):
        fail(f"{path}: no into_macro paths in func")
    return groups, paths, cells


def cell_category(cell):
    if cell["slack"] is None:
        return "no hold check in this mode"
    start, end, kind = cell["start_group"], cell["end_group"], cell["kind"]
    flavour = "scan" if kind == "scan" else "data"
    late = ("correlator", "cmac")
    if end == "macro":
        return "into the SRAM inputs"
    if start == "macro":
        return "out of the SRAM outputs"
    if end in late and start != end:
        return f"into the {'correlator' if end == 'correlator' else 'CMAC'} accumulators, {flavour}"
    if start in late and end != start:
        return f"out of a loop group, {flavour}"
    if start == end and end in late:
        return f"inside a loop group, {flavour}"
    if kind == "port" or end == "port":
        return "to an output port"
    if start == "port":
        return f"from an input port, {flavour}"
    return f"between base registers, {flavour}"


# document

def table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            out.append(f"   {'*' if index == 0 else ' '} - {value}")
    out.append("")
    return out


def write_document(args, report, signoff, cells, paths):
    run = args.run
    out = []
    out += [
        f".. Generated by scripts/hold_report.py (make hold-report) from run {run}: do not edit.",
        "",
        "Hold report",
        "===========",
        "",
        f"This report is generated by scripts/hold_report.py (``make hold-report``) from run {run}, "
        f"from the final layout and the slack check of the sign-off run in {args.signoff_label}.",
        "",
        "Hold is repaired by the timing repair of three stages of the flow: the clock tree stage on "
        "placement estimates, the route stage on global routes and the ECO stage on the extracted "
        "routed wires. Each repair keeps 0.03 ns of hold margin. The SRAM clock pins carry 0.12 ns of "
        "extra hold uncertainty during repair, because the macros' inputs need 0.1 ns of margin at the "
        "fast corner. The repair inserts buffers and delay cells before the endpoints and sizes "
        "existing buffers into delay cells. The setup repair of the placement stage also inserts a few "
        "hold buffers. Release 1.1 is an ECO on the final 1.0 layout, whose repair stage repairs setup, "
        "hold, slew and load on the new and touched nets only, in func at the slow and fast corners and in "
        "shift at the fast corner, with 0.08 ns of hold margin, and leaves every 1.0 cell as it is. "
        "Release 1.2 changes only metal and via shapes on the final 1.1 layout and adds no cell, so it "
        "has no hold repair of its own; its new paths start at spare flip-flops on the base clock tree. "
        "Sign-off times the final layout with its own extraction, 5% OCV derates and the "
        "specified 0.05 ns hold uncertainty, without the extra 0.12 ns at the macros.",
        "",
        "Sign-off hold",
        "-------------",
        "",
        f"Worst hold slack, total negative slack and violating endpoints over every register, macro and "
        f"output port hold check, from that run (slack check {report['checks']['slack']['status']}). "
        "Removal checks are not counted.",
        "",
    ]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            entry = signoff[mode, corner]
            rows.append([mode, CORNER_NAMES[corner], ns(entry["worst"]), f"{entry['tns']:.4f}",
                         str(entry["violators"]), f"{entry['endpoints']:,}", ns(entry["path"]["slack"]),
                         entry["path"]["startpoint"], entry["path"]["endpoint_pin"]])
    out += table(["Mode", "Corner", "Worst slack (ns)", "TNS (ns)", "Violating endpoints", "Endpoints",
                  "Worst register path (ns)", "Startpoint", "Endpoint"], rows)
    out += ["The worst path of each mode and corner, with the lines of the launch and capture pins, "
            "any hold cell on the data path and the check's terms:", ""]
    for mode in MODES:
        for corner in CORNERS:
            entry = signoff[mode, corner]["path"]
            out += [f"{mode}, {CORNER_NAMES[corner]} corner:", "", ".. code-block:: text", ""]
            out += [f"   Startpoint: {entry['startpoint']}", f"   Endpoint:   {entry['endpoint_pin']}"]
            out += [f"   {line}" for line in entry["key"]]
            out += [""]

    # cells
    share = 100.0 * cells["area"] / cells["total_area"]
    named_share = 100.0 * cells["named_area"] / cells["total_area"]
    out += [
        "Hold cells",
        "----------",
        "",
        "A hold cell is a standard cell on a signal net that the timing repair named hold<N>, or a "
        "delay cell (sg13g2_dlygate*) on a signal net. The second part covers the port and repair "
        "buffers that the hold repair sized into delay cells. The clock tree's own delay cells, which "
        f"set the skew schedule, drive clock nets and are not counted ({cells['clock_delay_cells']} in the "
        "final layout). Each stage database is compared with the one before it by instance name and "
        "master. A hold cell that is new in a stage was inserted there, and a cell that was there before "
        "and became a hold cell was sized there.",
        "",
    ]
    rows = []
    for stage, inserted, sized, removed in cells["stages"]:
        kept = cells["survivors"].get((stage, "inserted"), [0, 0.0])
        kept_sized = cells["survivors"].get((stage, "sized"), [0, 0.0])
        rows.append([STAGE_NAMES[stage], str(inserted), str(sized), str(removed),
                     f"{kept[0] + kept_sized[0]:,}", f"{kept[1] + kept_sized[1]:,.0f}",
                     f"{100.0 * (kept[1] + kept_sized[1]) / cells['total_area']:.3f} %"])
    rows.append(["total", "", "", "", f"{cells['count']:,}", f"{cells['area']:,.0f}", f"{share:.3f} %"])
    out += table(["Stage", "Inserted", "Sized into delay cells", "Removed", "In the final layout",
                  "Area (um2)", "Share of cell area"], rows)
    rows = []
    for (master, how), (count, area) in sorted(cells["masters"].items()):
        rows.append([master, "named by the repair" if how == "named" else "sized from a buffer",
                     f"{count:,}", f"{area:,.0f}"])
    out += table(["Master", "Origin", "Cells", "Area (um2)"], rows)
    verdict = "meets" if share < AREA_LIMIT else "does not meet"
    out += [
        f"The hold cells take {cells['area']:,.0f} of {cells['total_area']:,.0f} um2 of standard-cell area "
        f"({share:.2f} %), which {verdict} the requirement of under {AREA_LIMIT:.0f} %. The cell area "
        "counts every placed standard cell but fill and decap cells, and no macro.",
        "",
        f"The clock report counts only the cells named hold<N> ({cells['named_count']:,} cells, "
        f"{cells['named_area']:,.0f} um2, {named_share:.2f} %). It leaves out the "
        f"{cells['count'] - cells['named_count']:,} buffers that the repair sized into delay cells, so its "
        f"share is {share - named_share:.2f} points lower than this report's.",
        "",
    ]

    # groups
    out += [
        "Hold beside the scheduled groups",
        "--------------------------------",
        "",
        "The skew schedule clocks the 10 SRAM clock pins about 0.70 ns early and the correlator and CMAC "
        "accumulator groups about 0.25 ns late. Hold therefore moves onto the paths into the late "
        "groups and out of the early macros, and in shift onto scan paths that enter a group. The "
        "paths below were timed on the final layout at the fast corner with sign-off's extraction, "
        "the Liberty views that sign-off reads and each mode's constraints, one path per endpoint. "
        "Paths into a late group start outside it.",
        "",
        "Measured: the slack and the delay of the hold cells' own arcs on each worst path. Estimated: "
        "the slack before repair, taken as the slack less that delay. The estimate leaves the wires, "
        "the sizing done for hold and the other paths through the same cells as they are in the final "
        "layout. The column below margin counts endpoints whose estimated slack falls under the "
        f"repair's margin ({REPAIR_MARGIN:.2f} ns, and {REPAIR_MARGIN + MACRO_UNCERTAINTY:.2f} ns at the "
        "SRAM inputs with the extra uncertainty).",
        "",
    ]
    for mode in MODES:
        groups, entries, hold_cells = paths[mode]
        rows = []
        for category, kind, label in CATEGORIES:
            chosen = [entry for entry in entries if entry["category"] == category and entry["kind"] == kind]
            if not chosen:
                rows.append([label, "0", "no hold check", "", "", "", ""])
                continue
            margin = REPAIR_MARGIN + (MACRO_UNCERTAINTY if category == "into_macro" else 0.0)
            estimated = [entry["slack"] - entry["added"] for entry in chosen]
            rows.append([
                label, f"{len(chosen):,}", ns(min(entry["slack"] for entry in chosen)),
                f"{sum(1 for entry in chosen if entry['cells']):,}",
                ns(min(estimated)), str(sum(1 for value in estimated if value < 0)),
                str(sum(1 for value in estimated if value < margin)),
            ])
        out += [f"Mode {mode}:", ""]
        out += table(["Paths", "Endpoints", "Worst slack (ns)", "With hold cells", "Estimated worst before repair (ns)",
                      "Estimated under 0", "Estimated under margin"], rows)
    out += [
        "Each hold cell is counted once, by the worst hold path through it in each mode, measured in the "
        "same sessions. Its fan-out column counts the cells that drive, through buffers only, at least "
        "one pin of the kind named (a cell can count under several).",
        "",
    ]
    labels = sorted({cell_category(cell) for mode in MODES for cell in paths[mode][2]})
    counts = {mode: {} for mode in MODES}
    for mode in MODES:
        for cell in paths[mode][2]:
            label = cell_category(cell)
            counts[mode][label] = counts[mode].get(label, 0) + 1
    rows = [[label] + [f"{counts[mode].get(label, 0):,}" for mode in MODES] for label in labels]
    rows.append(["total"] + [f"{len(paths[mode][2]):,}" for mode in MODES])
    out += table(["Worst hold path of the cell", "func", "shift"], rows)
    fanout = {
        "SRAM input pins": lambda loads: any(load == "macro:data" for load in loads),
        "correlator register D pins": lambda loads: "correlator:data" in loads,
        "CMAC register D pins": lambda loads: "cmac:data" in loads,
        "scan pins in a loop group": lambda loads: "correlator:scan" in loads or "cmac:scan" in loads,
        "other register pins": lambda loads: any(load in ("base:data", "base:scan") for load in loads),
    }
    func_cells = paths["func"][2]
    rows = [[label, f"{sum(1 for cell in func_cells if test(cell['loads'])):,}"] for label, test in fanout.items()]
    out += table(["Fan-out of the hold cell", "Hold cells"], rows)
    scan_cross = [entry for mode in MODES for entry in paths[mode][1]
                  if entry["kind"] == "scan" and entry["category"] in ("into_correlator", "into_cmac")]
    sources = {}
    for entry in scan_cross:
        sources.setdefault(entry["start_group"], set()).add(entry["endpoint"])
    described = ", ".join(f"{len(ends)} from {'a scan input port' if group == 'port' else 'the ' + group + ' group' if group in ('correlator', 'cmac') else group + ' registers'}"
                          for group, ends in sorted(sources.items()))
    out += [
        f"Scan paths that enter a loop group: {len({entry['endpoint'] for entry in scan_cross})} endpoints "
        f"({described}).",
        "",
    ]
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off slack run folder")
    parser.add_argument("--cells", required=True, type=Path, help="folder of stage instance lists")
    parser.add_argument("--paths", required=True, type=Path, help="folder of hold path lists")
    parser.add_argument("--run", required=True, help="run name")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--stages", nargs="+", metavar="LIST=NAME",
                        help="stage instance lists in flow order with their names in the report (an underscore for "
                             "a space), the final layout's last; the first stage's name is not printed")
    args = parser.parse_args()
    if args.stages:
        STAGES.clear()
        STAGE_NAMES.clear()
        for entry in args.stages:
            stem, _, name = entry.partition("=")
            if not stem or not name:
                fail(f"--stages: '{entry}' is not LIST=NAME")
            STAGES.append(stem)
            STAGE_NAMES[stem] = name.replace("_", " ")
    args.signoff_label = args.signoff.as_posix()
    try:
        report, signoff = read_signoff(args.signoff)
        cells = hold_cells_by_stage(args.cells)
        paths = {mode: read_paths(args.paths / f"{mode}.tsv", mode) for mode in MODES}
        for mode in MODES:
            if len(paths[mode][2]) != cells["count"]:
                fail(f"{mode}: the timing session found {len(paths[mode][2])} hold cells, the stage lists "
                     f"{cells['count']}")
        text = write_document(args, report, signoff, cells, paths)
    except (ReportError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"hold report: {error}", file=sys.stderr)
        return 1
    args.out.write_text(text)
    print(f"hold report: {args.out} written, {cells['count']} hold cells, "
          f"{100.0 * cells['area'] / cells['total_area']:.2f} % of cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
