#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
MAX_DIE_MM2 = 7.0
MIN_CORE_MARGIN = 30.0
MIN_MACRO_GAP = 40.0
SITE_WIDTH = 0.48
TRACK_Y = 0.42
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005
NORTH_PITCH = (1.92, 3.36)
BACK_TO_BACK_GAP = 10.0
CLOCK_CENTRE_TOLERANCE = 2.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
ALL_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]

ROW_NORTH = ["u_ring_c1a0", "u_ring_c1a1", "u_code_c0", "u_code_c1"]
ROW_SOUTH = ["u_ring_c0a0", "u_ring_c0a1"]
SPINE_UPPER = ["u_wbank0", "u_wbank1"]
SPINE_LOWER = ["u_wbank3", "u_wbank2"]
ORIENTATION = {name: "N" for name in ROW_NORTH + SPINE_LOWER}
ORIENTATION.update({name: "FS" for name in ROW_SOUTH + SPINE_UPPER})

PIN_EDGES = [
    ("west", r"smp_.*|clk_smp|rst_smp_n"),
    ("east", r"chip_.*"),
    ("north", r"cfg_.*|pc_.*|clk_cfg|rst_cfg_n"),
    ("south", r"clk_core|rst_core_n|scan_.*|test_mode"),
]

SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
CHAINS = {"clk_core": 16, "clk_smp": 1, "clk_cfg": 1}
CHAIN_LIMIT = 1440
LATE_GROUPS = {
    "correlator": r"g(en)?_slice\[\d+\]\..*u_acc_gate\.",
    "cmac": r"g(en)?_tile\[\d+\]\..*u_cmac\.u_acc_gate\.",
}


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.misses.append(message)
        return condition


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# library
def read_lef(paths):
    macros = {}
    layers = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                    layers.setdefault(layer, {})
                elif words[0] == "TYPE" and layer and macro is None:
                    layers[layer]["type"] = words[1]
                elif words[0] == "DIRECTION" and layer and macro is None and pin is None:
                    layers[layer]["direction"] = words[1]
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "class": None, "pins": {}}
                    layer = None
                elif macro and words[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = words[1]
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "USE":
                    macros[macro]["pins"][pin]["use"] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros, layers


def netlist_area(path, macros):
    area = 0.0
    macro_area = 0.0
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", netlist.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in skip or words[0].startswith("`") or words[0].startswith("("):
            continue
        cell = words[0]
        if cell not in macros:
            raise ParseError(f"netlist statement with an unknown cell or keyword: {' '.join(words[:3])}")
        width, height = macros[cell]["size"]
        if macros[cell]["class"] == "BLOCK":
            macro_area += width * height
        else:
            area += width * height
    return area, macro_area


# layout
class Def:
    IGNORED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES"}
    SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY"}
    SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS"}

    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_wires = []
        self.nets = {}
        self.routed_layers = set()
        self.regions = {}
        with open(path) as source:
            text = source.read()
        self.tokens = re.sub(r"(?m)#.*$", "", text).split()
        self.position = 0
        self.parse()

    def statement(self):
        start = self.position
        while self.position < len(self.tokens) and self.tokens[self.position] != ";":
            self.position += 1
        if self.position >= len(self.tokens):
            raise ParseError(f"statement without ';' from token {start}: {' '.join(self.tokens[start:start + 6])}")
        words = self.tokens[start:self.position]
        self.position += 1
        return words

    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.tokens[self.position]
            if keyword == "END" and self.tokens[self.position + 1] == "DESIGN":
                return
            if keyword in self.SIMPLE:
                words = self.statement()
                self.simple(words)
            elif keyword in self.IGNORED_SECTIONS:
                end = self.tokens.index(keyword, self.position + 1)
                if self.tokens[end - 1] != "END":
                    raise ParseError(f"section {keyword} has no END")
                self.position = end + 1
            elif keyword in self.SECTIONS:
                self.statement()
                while self.tokens[self.position] != "END":
                    words = self.statement()
                    if words[0] != "-":
                        raise ParseError(f"{keyword}: unexpected statement {' '.join(words[:6])}")
                    getattr(self, "parse_" + keyword.lower())(words[1:])
                if self.tokens[self.position + 1] != keyword:
                    raise ParseError(f"section {keyword} ends with END {self.tokens[self.position + 1]}")
                self.position += 2
            else:
                raise ParseError(f"unknown DEF statement {keyword}")
        raise ParseError("no END DESIGN")

    def um(self, value):
        return int(value) / self.units

    def points(self, words, index):
        points = []
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            points.append(words[index + 1:close])
            index = close + 1
        return points, index

    def simple(self, words):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            points, _ = self.points(words, 1)
            self.die = tuple(self.um(v) for v in points[0] + points[1])
        elif words[0] == "ROW":
            x, y = self.um(words[3]), self.um(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = self.um(words[11]) if len(words) > 11 else 0
            site_width = step_x if step_x else SITE_WIDTH
            self.rows.append((x, y, x + count_x * site_width, y + count_y * ROW_HEIGHT))

    def parse_components(self, words):
        name, master = words[0], words[1]
        component = {"master": master, "status": None, "location": None, "orient": None, "region": None}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"component {name}: unexpected {words[index]}")
            option = words[index + 1]
            if option in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = option
                component["location"] = (self.um(words[index + 3]), self.um(words[index + 4]))
                component["orient"] = words[index + 6]
                index += 7
            elif option == "UNPLACED":
                component["status"] = option
                index += 2
            elif option in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif option == "REGION":
                component["region"] = words[index + 2]
                index += 3
            elif option == "HALO":
                index += 2
                if words[index] == "SOFT":
                    index += 1
                index += 4
            else:
                raise ParseError(f"component {name}: unknown option {option}")
        self.components[name] = component

    def parse_pins(self, words):
        name = words[0]
        pin = {"net": None, "use": "SIGNAL", "direction": None, "shapes": []}
        index = 1
        layer = None
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"pin {name}: unexpected {words[index]}")
            option = words[index + 1]
            if option == "NET":
                pin["net"] = words[index + 2]
                index += 3
            elif option in ("DIRECTION", "USE"):
                pin[option.lower()] = words[index + 2]
                index += 3
            elif option in ("SPECIAL", "PORT"):
                index += 2
            elif option == "LAYER":
                layer = {"layer": words[index + 2]}
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points, index = self.points(words, index)
                layer["box"] = tuple(self.um(v) for v in points[0] + points[1])
                pin["shapes"].append(layer)
            elif option in ("PLACED", "FIXED", "COVER"):
                if layer is None:
                    raise ParseError(f"pin {name}: placement without a layer")
                layer["location"] = (self.um(words[index + 3]), self.um(words[index + 4]))
                layer["orient"] = words[index + 6]
                index += 7
            else:
                raise ParseError(f"pin {name}: unknown option {option}")
        self.pins[name] = pin

    def parse_blockages(self, words):
        kind = words[0]
        soft = "SOFT" in words
        index = words.index("RECT")
        points, index = self.points(words, index + 1)
        for option in words[1:words.index("RECT")]:
            if option not in ("+", "SOFT", "PUSHDOWN", "PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH",
                              "MASK", "FILLS", "SLOTS", "EXCEPTPGNET") and not re.match(r"^[\w.\\\[\]/]+$", option):
                raise ParseError(f"blockage with unknown option {option}")
        box = tuple(self.um(v) for v in points[0] + points[1])
        self.blockages.append({"kind": kind, "soft": soft, "box": box})

    def parse_specialnets(self, words):
        name = words[0]
        index = 1
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words):
            if words[index] == "+":
                option = words[index + 1]
                if option in ("ROUTED", "FIXED", "COVER"):
                    index += 1
                elif option in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE"):
                    index += 3
                else:
                    raise ParseError(f"special net {name}: unknown option {option}")
            elif words[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[index + 1]
                width = self.um(words[index + 2])
                index += 3
                shape = None
                while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] == "SHAPE":
                        shape = words[index + 2]
                    index += 3
                points, index = self.points(words, index)
                if not points:
                    raise ParseError(f"special net {name}: wire on {layer} without points")
                if index < len(words) and words[index] not in ("NEW", "+"):
                    index += 1
                coordinates = []
                for point in points:
                    x = coordinates[-1][0] if point[0] == "*" else self.um(point[0])
                    y = coordinates[-1][1] if point[1] == "*" else self.um(point[1])
                    coordinates.append((x, y))
                self.special_wires.append({"net": name, "layer": layer, "width": width, "shape": shape,
                                           "points": coordinates})
            else:
                raise ParseError(f"special net {name}: unexpected {words[index]}")

    def parse_nets(self, words):
        name = words[0]
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            connections.append((words[index + 1], words[index + 2]))
            index = close + 1
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"net {name}: unexpected {words[index]}")
            option = words[index + 1]
            if option in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ORIGINAL"):
                index += 3
            elif option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
                while index < len(words) and words[index] != "+":
                    if words[index] in ALL_LAYERS:
                        self.routed_layers.add(words[index])
                    index += 1
            else:
                raise ParseError(f"net {name}: unknown option {option}")
        self.nets[name] = connections

    def parse_regions(self, words):
        points, index = self.points(words, 1)
        self.regions[words[0]] = [tuple(self.um(v) for v in points[i] + points[i + 1])
                                  for i in range(0, len(points), 2)]
        if index < len(words) and words[index:index + 2] != ["+", "TYPE"]:
            raise ParseError(f"region {words[0]}: unexpected {words[index]}")

    def parse_groups(self, words):
        pass


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


# flow settings
def read_settings(flow_dir, check):
    texts = {}
    for name in sorted(os.listdir(flow_dir)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow_dir, name)) as script:
                texts[name] = script.read()
    check.expect("floorplan.tcl" in texts and "pdn.tcl" in texts, "flow: floorplan.tcl or pdn.tcl is missing")
    settings = {}
    floorplan = texts.get("floorplan.tcl", "")
    for key in ("target_utilization", "aspect_ratio", "macro_gap", "core_margin", "macro_halo_x", "macro_halo_y"):
        found = re.search(rf"^\s*set {key} ([\d.]+)\s*$", floorplan, re.M)
        if check.expect(found, f"flow: setting {key} not found in floorplan.tcl"):
            settings[key] = float(found.group(1))
    if "target_utilization" in settings:
        check.expect(abs(settings["target_utilization"] - TARGET_UTILIZATION) < 1e-9,
                     f"flow: target utilization {settings['target_utilization']}, planned {TARGET_UTILIZATION}")
    if "aspect_ratio" in settings:
        check.expect(abs(settings["aspect_ratio"] - TARGET_ASPECT) < 1e-9,
                     f"flow: aspect ratio {settings['aspect_ratio']}, planned {TARGET_ASPECT}")
    if "macro_gap" in settings:
        check.expect(settings["macro_gap"] >= MIN_MACRO_GAP, f"flow: macro gap {settings['macro_gap']} um")

    layer_settings = 0
    for name, text in texts.items():
        for match in re.finditer(r"set_routing_layers\s+(.*)", text):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", match.group(1)):
                layer_settings += 1
                check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                             f"flow: {name} routes {kind} nets on {low}-{high}, outside Metal1-Metal5")
    check.expect(layer_settings > 0, "flow: no set_routing_layers -signal found")

    pdn = texts.get("pdn.tcl", "")
    grids = dict(re.findall(r"define_pdn_grid\s+-name\s+(\w+)(.*)", pdn))
    check.expect(any("-pins TopMetal2" in options or "-pins {TopMetal2}" in options for options in grids.values()),
                 "flow: the core grid does not put block pins on TopMetal2")
    stripes = re.findall(r"add_pdn_stripe\s+-grid\s+(\w+)\s+-layer\s+(\w+)(.*)", pdn)
    check.expect(stripes, "flow: no add_pdn_stripe found")
    layers_used = set()
    for grid, layer, options in stripes:
        layers_used.add(layer)
        macro_grid = "-macro" in grids.get(grid, "")
        if layer == "Metal1":
            check.expect("-followpins" in options, "flow: Metal1 supply wires other than rails")
        elif layer == "Metal5":
            check.expect(macro_grid, "flow: Metal5 straps outside the SRAM grid")
        else:
            check.expect(layer in SUPPLY_LAYERS, f"flow: supply straps on {layer}")
    check.expect({"Metal5", "TopMetal1", "TopMetal2"} <= layers_used,
                 f"flow: supply straps on {sorted(layers_used)}, planned Metal5, TopMetal1 and TopMetal2")
    for layers in re.findall(r"add_pdn_ring.*-layers\s+\{([^}]*)\}", pdn):
        check.expect(set(layers.split()) <= {"TopMetal1", "TopMetal2"}, f"flow: ring on {layers}")

    stitch = texts.get("scan_stitch.tcl", "")
    plan = re.search(r"set scan_plan \{(.*?)\n\}", stitch, re.S)
    if check.expect(plan, "flow: scan_plan not found in scan_stitch.tcl"):
        chains = {clock: int(last) - int(first) + 1
                  for clock, first, last in re.findall(r"(\w+)\s+\{(\d+)\s+(\d+)\}", plan.group(1))}
        check.expect(chains == CHAINS, f"flow: scan chains per clock {chains}, planned {CHAINS}")
    limit = re.search(r"set chain_limit (\d+)", stitch)
    check.expect(limit and int(limit.group(1)) <= CHAIN_LIMIT, "flow: chain limit missing or above 1300")
    return settings


# floorplan
def check_floorplan(layout, libraries, settings, cell_area, netlist_macro_area, check):
    die = layout.die
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_mm2 = (die[2] - die[0]) * (die[3] - die[1]) / 1e6
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um ({die_mm2:.3f} mm2), "
          f"core {core_width:.2f} x {core_height:.2f} um")

    macros = {name: component for name, component in layout.components.items()
              if libraries.get(component["master"], {}).get("class") == "BLOCK"}
    macro_area = sum(libraries[m["master"]]["size"][0] * libraries[m["master"]]["size"][1] for m in macros.values())
    check.expect(abs(macro_area - netlist_macro_area) < 1.0, "floorplan: the DEF's macros differ from the netlist's")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    aspect = core_width / core_height
    print(f"utilization at the floorplan {utilization:.4f} (synthesized cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2), aspect {aspect:.3f}")
    check.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"floorplan: utilization {utilization:.4f}, target {TARGET_UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    check.expect(abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE, f"floorplan: aspect {aspect:.3f}, target 1.6")
    check.expect(die_mm2 <= MAX_DIE_MM2, f"floorplan: die {die_mm2:.3f} mm2 over {MAX_DIE_MM2}")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check.expect(min(margins) >= MIN_CORE_MARGIN - 1e-6, f"floorplan: core margins {margins}")

    # macros by name
    boxes = {}
    placed = {}
    for key in ROW_NORTH + ROW_SOUTH + SPINE_UPPER + SPINE_LOWER:
        found = [name for name in macros if key in plain(name)]
        if not check.expect(len(found) == 1, f"macros: {key} matches {len(found)} macros"):
            continue
        name = found[0]
        component = macros[name]
        width, height = libraries[component["master"]]["size"]
        if not check.expect(component["status"] in ("FIXED", "PLACED", "FIRM"), f"macros: {key} is not placed"):
            continue
        x, y = component["location"]
        boxes[key] = (x, y, x + width, y + height)
        placed[key] = name
        check.expect(component["orient"] == ORIENTATION[key],
                     f"macros: {key} is {component['orient']}, planned {ORIENTATION[key]}")
        check.expect(on_grid(x, MANUFACTURING_GRID) and on_grid(y, MANUFACTURING_GRID),
                     f"macros: {key} off the manufacturing grid")
        check.expect(on_grid(x, SITE_WIDTH) and on_grid(y, TRACK_Y), f"macros: {key} at {x} {y} is off track")
        check.expect(core[0] <= x and core[1] <= y and x + width <= core[2] + 1e-6 and y + height <= core[3] + 1e-6,
                     f"macros: {key} leaves the core")
        print(f"macro {key:12s} {component['master']:32s} {component['orient']:2s} at {x:8.2f} {y:8.2f}")
    check.expect(len(macros) == 10, f"macros: {len(macros)} in the DEF, 10 planned")
    keys = list(boxes)
    for i, a in enumerate(keys):
        for b in keys[i + 1:]:
            check.expect(not overlap(boxes[a], boxes[b]), f"macros: {a} overlaps {b}")

    def row(keys, edge):
        present = [key for key in keys if key in boxes]
        if len(present) != len(keys):
            return
        for west, east in zip(present, present[1:]):
            gap = boxes[east][0] - boxes[west][2]
            check.expect(gap >= MIN_MACRO_GAP - 1e-6, f"macros: gap {west} to {east} is {gap:.2f} um")
            channel = (boxes[west][2], max(boxes[west][1], boxes[east][1]), boxes[east][0],
                       min(boxes[west][3], boxes[east][3]))
            middle = ((channel[0] + channel[2]) / 2, (channel[1] + channel[3]) / 2)
            covered = [b for b in layout.blockages if b["kind"] == "PLACEMENT" and b["soft"]
                       and b["box"][0] <= middle[0] <= b["box"][2] and b["box"][1] <= middle[1] <= b["box"][3]]
            check.expect(covered, f"macros: no soft placement blockage between {west} and {east}")
        if edge == "north":
            check.expect(core[3] - boxes[present[0]][3] < ROW_HEIGHT, "macros: row N is not on the north edge")
            check.expect(abs(boxes[present[0]][0] - core[0]) < SITE_WIDTH, "macros: row N does not start west")
        if edge == "south":
            check.expect(abs(boxes[present[0]][1] - core[1]) < 1e-6, "macros: row S is not on the south edge")
            check.expect(abs(boxes[present[0]][0] - core[0]) < SITE_WIDTH, "macros: row S does not start west")
        for a in present:
            check.expect(abs(boxes[a][1] - boxes[present[0]][1]) < 1e-6, f"macros: {a} out of its row")

    row(ROW_NORTH, "north")
    row(ROW_SOUTH, "south")
    row(SPINE_UPPER, "spine")
    row(SPINE_LOWER, "spine")
    if all(key in boxes for key in SPINE_UPPER + SPINE_LOWER):
        for upper, lower in zip(SPINE_UPPER, SPINE_LOWER):
            check.expect(abs(boxes[upper][0] - boxes[lower][0]) < 1e-6 and boxes[upper][1] >= boxes[lower][3],
                         f"macros: {upper} is not above {lower}")
            check.expect(boxes[upper][1] - boxes[lower][3] <= BACK_TO_BACK_GAP,
                         f"macros: {upper} and {lower} are not back to back")
        spine = (boxes["u_wbank0"][0], boxes["u_wbank1"][2])
        print(f"spine x {spine[0] / 1000:.3f} to {spine[1] / 1000:.3f} mm")
        check.expect(abs((spine[0] + spine[1]) / 2 - (core[0] + core[2]) / 2) <= SITE_WIDTH,
                     "macros: the spine is not centred in the core")
        middle = (boxes["u_wbank0"][1] + boxes["u_wbank3"][3]) / 2
        check.expect(abs(middle - (core[1] + core[3]) / 2) <= 2 * ROW_HEIGHT, "macros: the spine is off the middle")

    # halos
    halo_x, halo_y = settings.get("macro_halo_x", 0.0), settings.get("macro_halo_y", 0.0)
    inside = 0
    for name, component in layout.components.items():
        library = libraries.get(component["master"])
        if library is None:
            check.expect(False, f"cells: {component['master']} is in no LEF")
            continue
        if library["class"] == "BLOCK" or component["location"] is None:
            continue
        width, height = library["size"]
        x, y = component["location"]
        box = (x, y, x + width, y + height)
        for macro in boxes.values():
            if overlap(box, (macro[0] - halo_x + 1e-6, macro[1] - halo_y + 1e-6,
                             macro[2] + halo_x - 1e-6, macro[3] + halo_y - 1e-6)):
                inside += 1
    check.expect(inside == 0, f"macros: {inside} cells inside the macro halos")
    unplaced = [n for n, c in layout.components.items() if c["status"] not in ("PLACED", "FIXED", "FIRM", "COVER")]
    check.expect(not unplaced, f"cells: {len(unplaced)} unplaced, such as {unplaced[:3]}")
    return core, boxes


def check_pins(layout, core, boxes, check):
    die = layout.die
    sides = defaultdict(list)
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(all(s["layer"] == "TopMetal2" for s in pin["shapes"]),
                         f"pins: supply pin {name} off TopMetal2")
            continue
        shapes = [s for s in pin["shapes"] if "location" in s]
        if not check.expect(len(shapes) == 1, f"pins: {name} has {len(shapes)} placed shapes"):
            continue
        shape = shapes[0]
        check.expect(shape["layer"] in SIGNAL_LAYERS, f"pins: {name} on {shape['layer']}")
        x, y = shape["location"]
        box = (x + shape["box"][0], y + shape["box"][1], x + shape["box"][2], y + shape["box"][3])
        side = None
        if box[0] <= die[0] + 1e-6:
            side = "west"
        elif box[2] >= die[2] - 1e-6:
            side = "east"
        elif box[3] >= die[3] - 1e-6:
            side = "north"
        elif box[1] <= die[1] + 1e-6:
            side = "south"
        planned = [edge for edge, pattern in PIN_EDGES if re.fullmatch(pattern, plain(name))]
        if not check.expect(len(planned) == 1, f"pins: {name} has no planned edge"):
            continue
        check.expect(side == planned[0], f"pins: {name} is on the {side} edge, planned {planned[0]}")
        sides[side].append((x, y, name))

    for edge, pattern in PIN_EDGES:
        check.expect(any(re.fullmatch(pattern, plain(p[2])) for p in sides[edge]), f"pins: no {edge} pin placed")

    north = sorted(sides["north"])
    if "u_code_c1" in boxes and north:
        start = boxes["u_code_c1"][2] + MIN_MACRO_GAP
        check.expect(north[0][0] >= start - 1e-6,
                     f"pins: north pins start at x = {north[0][0]:.2f}, east of code c1 + 40 um is {start:.2f}")
        check.expect(north[-1][0] <= core[2], "pins: north pins run past the core")
        pitches = [b[0] - a[0] for a, b in zip(north, north[1:])]
        if pitches:
            print(f"north pins {len(north)} from x = {north[0][0]:.2f} to {north[-1][0]:.2f} um, "
                  f"pitch {statistics.median(pitches):.2f} um")
            check.expect(NORTH_PITCH[0] <= min(pitches) and max(pitches) <= NORTH_PITCH[1],
                         f"pins: north pitch {min(pitches):.2f} to {max(pitches):.2f} um")
    clock = [p for p in sides["south"] if p[2] == "clk_core"]
    if check.expect(clock, "pins: clk_core not on the south edge"):
        centre = (die[0] + die[2]) / 2
        check.expect(abs(clock[0][0] - centre) <= CLOCK_CENTRE_TOLERANCE,
                     f"pins: clk_core at x = {clock[0][0]:.2f}, centre {centre:.2f}")


def check_layers(layout, boxes, check):
    check.expect(layout.routed_layers <= set(SIGNAL_LAYERS),
                 f"routing: signal wires on {sorted(layout.routed_layers - set(SIGNAL_LAYERS))}")
    supply_layers = {wire["layer"] for wire in layout.special_wires if wire["width"] > 0}
    check.expect(supply_layers <= SUPPLY_LAYERS, f"routing: supply wires on {sorted(supply_layers - SUPPLY_LAYERS)}")
    check.expect({"Metal5", "TopMetal1", "TopMetal2"} <= supply_layers, f"routing: supply layers {sorted(supply_layers)}")
    stray = 0
    for wire in layout.special_wires:
        if wire["layer"] != "Metal5" or wire["shape"] != "STRIPE" or wire["width"] == 0:
            continue
        (x0, y0), (x1, y1) = wire["points"][0], wire["points"][-1]
        if not any(min(x0, x1) >= b[0] - 5 and max(x0, x1) <= b[2] + 5 and b[1] <= y0 <= b[3] for b in boxes.values()):
            stray += 1
    check.expect(stray == 0, f"routing: {stray} Metal5 supply straps outside the SRAMs")


# scan
def check_scan(layout, libraries, check):
    pins_of = defaultdict(dict)
    port_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            else:
                pins_of[inst][pin] = net
    drivers = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            else:
                master = layout.components[inst]["master"]
                if libraries[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = (inst, pin)

    def source(net, through_gates=False):
        gates = []
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                return None, gates
            inst, pin = driver
            if inst == "PIN":
                return ("PIN", pin), gates
            master = layout.components[inst]["master"]
            if through_gates and master in CLOCK_GATES:
                gates.append(plain(inst))
                net = pins_of[inst].get("CLK")
            elif PASS_CELLS.match(master):
                net = pins_of[inst].get("A")
            else:
                return (inst, pin), gates
        return None, gates

    flops = {n for n, c in layout.components.items() if c["master"] in SCAN_MASTERS}
    plain_flops = [n for n, c in layout.components.items() if c["master"] in PLAIN_FLOPS]
    check.expect(flops, "scan: no scan flops")
    check.expect(not plain_flops, f"scan: {len(plain_flops)} flops without scan, such as {plain_flops[:3]}")

    successor = {}
    first = {}
    bad_enable = 0
    for flop in flops:
        driver, _ = source(pins_of[flop].get("SCD"))
        if driver is None:
            check.expect(False, f"scan: {plain(flop)} SCD has no driver")
        elif driver[0] == "PIN":
            check.expect(driver[1] not in first, f"scan: {driver[1]} feeds two flops")
            first[driver[1]] = flop
        elif driver[0] in flops and driver[1] == "Q":
            check.expect(driver[0] not in successor, f"scan: {plain(driver[0])} feeds two flops")
            successor[driver[0]] = flop
        else:
            check.expect(False, f"scan: {plain(flop)} SCD is driven by {driver}")
        enable, _ = source(pins_of[flop].get("SCE"))
        if enable != ("PIN", "scan_en"):
            bad_enable += 1
    check.expect(bad_enable == 0, f"scan: {bad_enable} SE pins not on scan_en")

    clock_of = {}
    group_of = {}
    for flop in flops:
        driver, gates = source(pins_of[flop].get("CLK"), through_gates=True)
        clock_of[flop] = driver[1] if driver and driver[0] == "PIN" else None
        late = [group for g in gates for group, pattern in LATE_GROUPS.items() if re.search(pattern, g)]
        group_of[flop] = late[0] if late else "base"

    chained = set()
    chains_per_clock = defaultdict(int)
    count = len([p for p in layout.pins if re.fullmatch(r"scan_in\[\d+\]", p)])
    check.expect(count == sum(CHAINS.values()), f"scan: {count} scan_in ports, {sum(CHAINS.values())} planned")
    print(f"{'chain':>5} {'clock':8} {'flops':>6}  skew groups")
    for bit in range(count):
        flop = first.get(f"scan_in[{bit}]")
        if not check.expect(flop, f"scan: scan_in[{bit}] feeds no flop"):
            continue
        chain = []
        while flop is not None and flop not in chained:
            chain.append(flop)
            chained.add(flop)
            flop = successor.get(flop)
        out = source(port_net.get(f"scan_out[{bit}]"))[0]
        check.expect(out == (chain[-1], "Q"), f"scan: scan_out[{bit}] is not the end of chain {bit}")
        clocks = {clock_of[f] for f in chain}
        check.expect(len(clocks) == 1 and None not in clocks, f"scan: chain {bit} holds clocks {sorted(map(str, clocks))}")
        runs = []
        for f in chain:
            if not runs or runs[-1] != group_of[f]:
                runs.append(group_of[f])
        check.expect(len(runs) == len(set(runs)), f"scan: chain {bit} enters a skew group twice: {runs}")
        check.expect(len(chain) <= CHAIN_LIMIT, f"scan: chain {bit} holds {len(chain)} flops")
        check.expect(not re.search(r"(^|\.)stage1(\[\d+\])?(\$|$)", plain(chain[-1])),
                     f"scan: chain {bit} ends on the synchronizer stage {plain(chain[-1])}")
        clock = next(iter(clocks))
        chains_per_clock[clock] += 1
        print(f"{bit:5d} {str(clock):8} {len(chain):6d}  {','.join(runs)}")
    check.expect(chained == flops, f"scan: {len(flops - chained)} scan flops on no chain")
    check.expect(dict(chains_per_clock) == CHAINS, f"scan: chains per clock {dict(chains_per_clock)}, planned {CHAINS}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed linsang_ceq")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist the core was sized from")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    library = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(library, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("256x48", "64x64", "256x32")]

    check = Checker()
    try:
        libraries, _ = read_lef(lefs)
        cell_area, netlist_macro_area = netlist_area(args.netlist, libraries)
        layout = Def(args.def_file)
        if layout.units is None or layout.die is None or not layout.rows:
            raise ParseError("DEF without UNITS, DIEAREA or ROW")
        settings = read_settings(args.flow, check)
        core, boxes = check_floorplan(layout, libraries, settings, cell_area, netlist_macro_area, check)
        check_pins(layout, core, boxes, check)
        check_layers(layout, boxes, check)
        check_scan(layout, libraries, check)
    except Exception as error:
        print(f"FAIL: cannot check: {type(error).__name__}: {error}")
        return 2

    for miss in check.misses:
        print(f"MISS: {miss}")
    verdict = "FAIL" if check.misses else "PASS"
    print(f"{verdict}: {check.passes} checks passed, {len(check.misses)} missed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
