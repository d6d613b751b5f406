#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROTATED = {"E", "W", "FE", "FW"}
NORTH_ROW = ["u_in_ram0", "u_taper_ram", "u_avg_ram", "u_thr_ram"]
SOUTH_ROW = ["u_in_ram1", "u_fft_dl0", "u_fft_dl1"]
UPPER_ROW = ["u_eig_ram_0_0", "u_eig_ram_0_1", "u_eig_ram_0_2", "u_eig_ram_0_3"]
LOWER_ROW = ["u_eig_ram_1_0", "u_eig_ram_1_1", "u_eig_ram_1_2", "u_eig_ram_1_3"]
FROZEN_DIE = [0.0, 0.0, 2365.44, 1583.82]
FROZEN_CORE = [10.08, 11.34, 2355.36, 1572.48]
TOP_METAL2_SPACING = 2.0
# Farthest a point of a Metal1 rail may lie from a via stack to the top grid (um)
RAIL_REACH = 60.0
STACK = [("Metal1", "Metal2"), ("Metal2", "Metal3"), ("Metal3", "Metal4"), ("Metal4", "Metal5"),
         ("Metal5", "TopMetal1")]
PIN_SIDES = {
    "west": ["clk", "rst_n", "smp_*", "cap_in_*"],
    "east": ["cap_out_*", "rpt_*"],
    "north": ["pclk", "preset_n", "apb_*"],
    "south": ["tck", "trst_n", "tap_*", "scan_*"],
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("  ok    " if passed else "  FAIL  ") + text)
        if not passed:
            self.failures += 1
        return passed


def read_lef(paths):
    """Sizes, classes and pin directions of the cells, and the sites' sizes."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_lef_vias(path):
    """Metal layers of each fixed via of the technology LEF."""
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif name is not None and words[0] == "LAYER":
                vias[name].add(words[1])
            elif name is not None and words[0] == "END" and words[1:2] == [name]:
                name = None
    return {via: {layer for layer in layers if "Metal" in layer} for via, layers in vias.items()}


def def_statements(path):
    """DEF statements by section, each as a list of words."""
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            head = stripped.split()[0]
            if section is None:
                if head in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS",
                            "GROUPS"):
                    section = head
                    continue
                yield None, stripped.rstrip(";").split()
                continue
            if head == "END" and stripped.split()[1:2] == [section]:
                section = None
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield section, words[:-1] if words[-1] == ";" else words
                words = []


class Layout:
    def __init__(self, path, lef, lef_vias):
        self.sites = {name: cell["size"] for name, cell in lef.items()}
        self.via_layers = dict(lef_vias)
        self.rails = defaultdict(list)
        self.special_vias = defaultdict(list)
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = defaultdict(list)
        self.pin_boxes = defaultdict(list)
        self.pin_nets = {}
        self.nets = {}
        self.routed_layers = defaultdict(set)
        self.special_layers = set()
        self.blockages = []
        self.regions = {}
        self.groups = {}
        self.special_shapes = defaultdict(list)
        for section, words in def_statements(path):
            if section is None:
                self.header(words)
            elif section == "VIAS":
                self.via_layers[words[1]] = {w for w in words if w.startswith(("Metal", "TopMetal"))}
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special_layers.update(w for w in words if w.startswith(("Metal", "TopMetal")))
                self.special_net(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "REGIONS":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.regions[words[1]] = [n / self.units for n in numbers[:4]]
            elif section == "GROUPS":
                members = [w for w in words[2:] if not w.startswith("+")]
                if "+" in words:
                    members = words[2:words.index("+")]
                self.groups[words[1]] = members

    def header(self, words):
        if not words:
            return
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            self.die = [n / self.units for n in numbers[:4]]
        elif words[0] == "ROW":
            x, y = int(words[3]) / self.units, int(words[4]) / self.units
            count, step = int(words[7]), int(words[11]) / self.units
            height = self.sites[words[2]][1]
            self.rows.append((x, y, x + count * step, y + height))

    def component(self, words):
        name, master = words[1], words[2]
        placed = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                orient = words[index + 5]
        self.components[name] = {"master": master, "at": placed, "orient": orient,
                                 "fixed": "FIXED" in words}

    def pin(self, words):
        name = words[1]
        self.pin_nets[name] = words[words.index("NET") + 1] if "NET" in words else name
        layer = None
        rect = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                rect = [int(words[index + k]) / self.units for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
                self.pins[name].append((layer, x, y))
                self.pin_boxes[name].append((layer, words[index + 5], x + rect[0], y + rect[1],
                                             x + rect[2], y + rect[3]))

    def net(self, words):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = members
        layers = self.routed_layers[name]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])

    def special_net(self, words):
        """Wire segments of a supply net on the top metals, as (layer, x1, y1, x2, y2), its Metal1
        followpins, as (y, x1, x2), and its vias, as (name, x, y)."""
        name = words[1]
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                index += 1
                continue
            layer = words[index + 1]
            width = int(words[index + 2]) / self.units
            index += 3
            points = []
            shape = None
            while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                if words[index] == "RECT" and (layer.startswith("TopMetal") or layer == "Metal1"):
                    raise ValueError(f"{name}: a RECT shape on {layer}, which this check does not read")
                if words[index] == "SHAPE":
                    shape = words[index + 1]
                if words[index] == "(":
                    end = words.index(")", index)
                    coords = words[index + 1:end]
                    x = points[-1][0] if coords[0] == "*" else int(coords[0]) / self.units
                    y = points[-1][1] if coords[1] == "*" else int(coords[1]) / self.units
                    points.append((x, y))
                    index = end + 1
                    if index < len(words) and words[index] not in ("(", "+", "NEW", ";"):
                        if words[index] not in self.via_layers:
                            raise ValueError(f"{name}: via {words[index]} is in neither the DEF nor the LEF")
                        self.special_vias[name].append((words[index], x, y))
                        index += 1
                    continue
                index += 1
            if layer == "Metal1" and shape == "FOLLOWPIN":
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if y1 != y2:
                        raise ValueError(f"{name}: a Metal1 rail off the rows at x {x1}")
                    self.rails[name].append((round(y1, 3), min(x1, x2), max(x1, x2)))
            if not layer.startswith("TopMetal") or width == 0:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                elif x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    raise ValueError(f"{name}: a diagonal segment on {layer}")
                self.special_shapes[name].append((layer,) + tuple(round(v, 3) for v in box))

    def blockage(self, words):
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        self.blockages.append({"soft": "SOFT" in words, "placement": "PLACEMENT" in words,
                               "box": [n / self.units for n in numbers[-4:]]})

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def box_of(layout, lef, name):
    component = layout.components[name]
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def netlist_area(path, lef):
    """Standard-cell and macro area of a synthesized netlist."""
    cells = 0.0
    macros = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) not in lef:
                continue
            width, height = lef[match.group(1)]["size"]
            if lef[match.group(1)]["class"] == "BLOCK":
                macros += width * height
            else:
                cells += width * height
    return cells, macros


def env_list(name):
    return os.environ[name].split()


def check_settings(report):
    print("Flow settings")
    die = [float(n) for n in env_list("DIE_AREA")]
    core = [float(n) for n in env_list("CORE_AREA")]
    report.check(die == FROZEN_DIE, f"die setting {format_box(die)}, frozen {format_box(FROZEN_DIE)}")
    report.check(core == FROZEN_CORE, f"core setting {format_box(core)}, frozen {format_box(FROZEN_CORE)}")
    report.check(os.environ["MAX_ROUTING_LAYER"] == "Metal5",
                 f"top signal layer {os.environ['MAX_ROUTING_LAYER']}")
    report.check(os.environ["MIN_ROUTING_LAYER"] in ROUTING_LAYERS,
                 f"bottom signal layer {os.environ['MIN_ROUTING_LAYER']}")
    report.check(float(os.environ["MACRO_CHANNEL"]) >= 40.0,
                 f"macro channel {os.environ['MACRO_CHANNEL']} um")
    report.check(int(os.environ["SCAN_CHAINS"]) == 8, f"{os.environ['SCAN_CHAINS']} scan chains")
    report.check(os.environ["SCAN_LOCKUP_CELL"] == "sg13g2_dllrq_1",
                 f"lockup cell {os.environ['SCAN_LOCKUP_CELL']}")


def format_box(box):
    return "(" + " ".join(f"{n:.2f}" for n in box) + ")"


def check_outline(report, layout, lef, netlist):
    print("Outline and utilization")
    die = [float(n) for n in env_list("DIE_AREA")]
    core_setting = [float(n) for n in env_list("CORE_AREA")]
    report.check(all(abs(a - b) < 0.005 for a, b in zip(layout.die, die)),
                 f"die {format_box(layout.die)} um, set {format_box(die)}")
    core = layout.core()
    report.check(all(abs(a - b) < 0.005 for a, b in zip(core, core_setting)),
                 f"core rows {format_box(core)} um, set {format_box(core_setting)}")
    width, height = core[2] - core[0], core[3] - core[1]
    report.check(width > height and abs(width / height - 1.5) < 0.015,
                 f"core {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, long side west-east")
    cells, macros = netlist_area(netlist, lef)
    core_area = width * height
    start = 100.0 * (cells + macros) / core_area
    limit = float(os.environ["MAX_START_UTILIZATION"])
    report.check(start <= limit,
                 f"starting utilization {start:.1f}% from the synthesized {cells:.0f} um2 "
                 f"of cells and {macros:.0f} um2 of macros, at most {limit:.0f}%")
    placed = 0.0
    for name, component in layout.components.items():
        size = lef[component["master"]]["size"]
        if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            placed += size[0] * size[1]
    limit = float(os.environ["MAX_PLACED_UTILIZATION"])
    report.check(100.0 * placed / core_area <= limit,
                 f"final utilization {100.0 * placed / core_area:.1f}% of {placed:.0f} um2 placed "
                 f"with the macros, at most {limit:.0f}%")


def macro_names(layout):
    names = {}
    for name in layout.components:
        match = re.fullmatch(r"(u_[a-z0-9_]+)[./]u_macro", name)
        if match:
            names[match.group(1)] = name
    return names


def check_macros(report, layout, lef):
    print("Macros")
    core = layout.core()
    names = macro_names(layout)
    expected = NORTH_ROW + SOUTH_ROW + UPPER_ROW + LOWER_ROW
    missing = [m for m in expected if m not in names]
    report.check(not missing, f"{len(names)} memories found" + (f", missing {missing}" if missing else ""))
    if missing:
        return {}
    boxes = {m: box_of(layout, lef, names[m]) for m in expected}
    blocks = [n for n, c in layout.components.items() if lef[c["master"]]["class"] == "BLOCK"]
    report.check(len(blocks) == len(expected), f"{len(blocks)} block instances, all memories")
    rotated = [n for n in blocks if layout.components[n]["orient"] in ROTATED]
    report.check(not rotated, "no macro turned by 90 degrees" + (f": {rotated}" if rotated else ""))
    report.check(all(layout.components[n]["fixed"] for n in blocks), "every macro fixed")
    for row, orient, pins in ((NORTH_ROW, "N", "south"), (SOUTH_ROW, "FS", "north"),
                              (UPPER_ROW, "N", "south"), (LOWER_ROW, "FS", "north")):
        wrong = [m for m in row if layout.components[names[m]]["orient"] != orient]
        report.check(not wrong, f"{row[0]} to {row[-1]} in {orient}, pins {pins}"
                     + (f"; wrong: {wrong}" if wrong else ""))
        xs = [boxes[m][0] for m in row]
        report.check(xs == sorted(xs), f"{row[0]} to {row[-1]} in order west to east")
        gaps = [boxes[b][0] - boxes[a][2] for a, b in zip(row, row[1:])]
        report.check(min(gaps) >= 40.0 - 0.01, f"channels in the row at least 40 um (least {min(gaps):.2f})")
    report.check(all(abs(boxes[m][3] - core[3]) < 0.01 for m in NORTH_ROW), "north row flush with the north edge")
    report.check(all(abs(boxes[m][1] - core[1]) < 0.01 for m in SOUTH_ROW), "south row flush with the south edge")
    north_bottom = min(boxes[m][1] for m in NORTH_ROW)
    south_top = max(boxes[m][3] for m in SOUTH_ROW)
    upper_bottom = min(boxes[m][1] for m in UPPER_ROW)
    upper_top = max(boxes[m][3] for m in UPPER_ROW)
    lower_bottom = min(boxes[m][1] for m in LOWER_ROW)
    lower_top = max(boxes[m][3] for m in LOWER_ROW)
    report.check(south_top + 40 <= lower_bottom and lower_top + 40 <= upper_bottom
                 and upper_top + 40 <= north_bottom,
                 f"rows apart by 40 um or more: lane channel {upper_bottom - lower_top:.1f} um, "
                 f"north band {north_bottom - upper_top:.1f} um")
    report.check(boxes["u_taper_ram"][2] + 40 <= boxes["u_avg_ram"][0], "APB gap between u_taper_ram and u_avg_ram")
    report.check(boxes["u_fft_dl1"][2] + 40 <= core[2], "TAP and scan gap east of u_fft_dl1")
    edge_limit = float(os.environ["MIN_EDGE_ROW"])
    narrow = []
    for memory, box in boxes.items():
        for distance in (box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3]):
            if 0.01 < distance < edge_limit:
                narrow.append(memory)
    report.check(not narrow, f"no row under {edge_limit:.0f} um between a macro and the core edge"
                 + (f": {narrow}" if narrow else ""))
    return boxes


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_keepouts(report, layout, lef, boxes):
    print("Keep-outs")
    soft = [b["box"] for b in layout.blockages if b["soft"] and b["placement"]]
    uncovered = []
    for row in (NORTH_ROW, SOUTH_ROW, UPPER_ROW, LOWER_ROW):
        for west, east in zip(row, row[1:]):
            a, b = boxes[west], boxes[east]
            if b[0] - a[2] > 200:
                continue
            channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            area = (channel[2] - channel[0]) * (channel[3] - channel[1])
            covered = sum(overlap(channel, box) for box in soft)
            if covered < 0.9 * area:
                uncovered.append(f"{west}/{east}")
    report.check(not uncovered, "soft blockage over every channel between macros"
                 + (f"; open: {uncovered}" if uncovered else ""))
    halo = float(os.environ["MACRO_HALO"]) - 0.01
    intruders = 0
    for name, component in layout.components.items():
        info = lef[component["master"]]
        if info["class"] == "BLOCK" or component["at"] is None:
            continue
        box = box_of(layout, lef, name)
        for macro in boxes.values():
            grown = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
            if overlap(box, grown) > 0:
                intruders += 1
    report.check(intruders == 0, f"no cell inside a macro's {halo + 0.01:.1f} um halo ({intruders} found)")


def check_pins(report, layout, boxes):
    print("Pins")
    die = layout.die
    wrong_side = []
    wrong_layer = []
    placed = 0
    for name, shapes in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = None
        for edge, patterns in PIN_SIDES.items():
            if any(fnmatch.fnmatchcase(name, p) for p in patterns):
                side = edge
        layer, x, y = shapes[0]
        at = {"west": x <= die[0] + 1, "east": x >= die[2] - 1, "south": y <= die[1] + 1,
              "north": y >= die[3] - 1}
        if side is None or not at[side]:
            wrong_side.append(name)
        if layer not in ROUTING_LAYERS:
            wrong_layer.append(name)
        placed += 1
    report.check(not wrong_side, f"{placed} signal pins on their edges"
                 + (f"; wrong: {wrong_side[:8]}" if wrong_side else ""))
    report.check(not wrong_layer, "signal pins on Metal1 to Metal5"
                 + (f"; not: {wrong_layer[:8]}" if wrong_layer else ""))
    heights = {n: s[0][2] for n, s in layout.pins.items()}
    capture = all(abs(heights[f"cap_in_data[{i}]"] - heights[f"cap_out_data[{i}]"]) < 0.01
                  for i in range(128))
    report.check(capture, "capture-out pins at the heights of capture-in")
    report.check(min(heights[f"cap_in_data[{i}]"] for i in range(128))
                 > max(heights[n] for n in heights if n.startswith("smp_")),
                 "capture bus enters north of the sample pins")
    middle = (die[1] + die[3]) / 2.0
    samples = [heights[n] for n in heights if n.startswith("smp_")]
    reports = [heights[n] for n in heights if n.startswith("rpt_")]
    report.check(min(samples) < middle < max(samples) and min(reports) < middle < max(reports),
                 "samples in at the middle of the west edge, reports out at the middle of the east")
    if boxes:
        xs = [s[0][1] for n, s in layout.pins.items() if n.startswith("apb_") or n in ("pclk", "preset_n")]
        report.check(boxes["u_taper_ram"][2] < min(xs) and max(xs) < boxes["u_avg_ram"][0],
                     "APB pins in the gap between u_taper_ram and u_avg_ram")
        xs = [s[0][1] for n, s in layout.pins.items()
              if n.startswith(("tap_", "scan_")) or n in ("tck", "trst_n")]
        report.check(min(xs) > boxes["u_fft_dl1"][2], "TAP and scan pins in the gap east of u_fft_dl1")
    core = layout.core()
    pitch = float(os.environ["PDN_TM2_PITCH"])
    for supply in ("VDD", "VSS"):
        shapes = layout.pins.get(supply, [])
        north = [s for s in shapes if s[2] > core[3] - pitch]
        south = [s for s in shapes if s[2] < core[1] + pitch]
        report.check(len(shapes) == 6 and len(north) == 3 and len(south) == 3
                     and all(s[0] == "TopMetal2" for s in shapes),
                     f"{supply}: {len(shapes)} TopMetal2 feed pins, {len(north)} north and {len(south)} south")


def check_supply_reach(report, layout):
    """Each supply pin touches a die edge, and a top's TopMetal2 wire reaches it from outside without
    crossing the other rail. The way in is the band of the pin's own width from the die edge to the
    pin's far end; no TopMetal2 shape of the other rail may lie in it or within the layer's spacing."""
    print("Supply pin reach")
    die = layout.die
    spacing = TOP_METAL2_SPACING
    for supply, other in (("VDD", "VSS"), ("VSS", "VDD")):
        boxes = [box for box in layout.pin_boxes.get(supply, []) if box[0] == "TopMetal2"]
        others = [shape[1:] for shape in layout.special_shapes.get(other, []) if shape[0] == "TopMetal2"]
        others += [box[2:] for box in layout.pin_boxes.get(other, []) if box[0] == "TopMetal2"]
        away = []
        crossed = []
        for box in boxes:
            x1, y1, x2, y2 = box[2:]
            distances = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
            edge = min(distances, key=distances.get)
            if distances[edge] > 0.0005:
                away.append(f"({x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}) {distances[edge]:.2f} um from the {edge} edge")
            way = {"south": (x1, die[1], x2, y2), "north": (x1, y1, x2, die[3]),
                   "west": (die[0], y1, x2, y2), "east": (x1, y1, die[2], y2)}[edge]
            hits = [shape for shape in others
                    if shape[0] < way[2] + spacing and way[0] < shape[2] + spacing
                    and shape[1] < way[3] + spacing and way[1] < shape[3] + spacing]
            if hits:
                crossed.append(f"({x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}) behind {other} at "
                               + format_box(hits[0]))
        report.check(boxes and not away,
                     f"{supply}: {len(boxes) - len(away)} of {len(boxes)} TopMetal2 pins touch their die edge"
                     + "".join(f"\n          {text}" for text in away[:6]))
        report.check(boxes and not crossed,
                     f"{supply}: {len(boxes) - len(crossed)} of {len(boxes)} pins reached on TopMetal2 from the "
                     f"die edge without crossing {other}"
                     + "".join(f"\n          {text}" for text in crossed[:6]))


def check_sources(report, layout, signoff):
    print("Power sources")
    with open(signoff, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for supply in ("VDD", "VSS"):
        boxes = layout.pin_boxes.get(supply, [])
        points = sources.get(supply, [])
        upright = all(box[1] == "N" for box in boxes)
        fed = [0] * len(boxes)
        stray = []
        # A source lies on a pin, within the pin's width of the die edge that the pin touches
        die = layout.die
        for layer, x, y in points:
            inside = [i for i, box in enumerate(boxes)
                      if box[0] == layer and box[2] <= x <= box[4] and box[3] <= y <= box[5]
                      and min(y - die[1], die[3] - y) <= box[4] - box[2]]
            for i in inside:
                fed[i] += 1
            if not inside:
                stray.append(f"({x}, {y})")
        report.check(boxes and upright and not stray and all(count == 1 for count in fed),
                     f"{supply}: {len(points)} sources in {signoff} on its {len(boxes)} pins, one a pin, "
                     "at the pin's die edge"
                     + (f"; off every pin: {' '.join(stray)}" if stray else "")
                     + (f"; pins without one: {fed.count(0)}" if 0 in fed else ""))


def fed_top_metal1(layout, supply):
    """TopMetal1 shapes of a rail that reach TopMetal2 through a TopVia2, alone or by shapes that they
    touch."""
    shapes = [shape[1:] for shape in layout.special_shapes.get(supply, []) if shape[0] == "TopMetal1"]
    vias = [(x, y) for name, x, y in layout.special_vias.get(supply, [])
            if layout.via_layers[name] == {"TopMetal1", "TopMetal2"}]
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    order = sorted(range(len(shapes)), key=lambda i: shapes[i][0])
    for position, i in enumerate(order):
        for j in order[position + 1:]:
            if shapes[j][0] > shapes[i][2]:
                break
            if shapes[j][1] <= shapes[i][3] and shapes[i][1] <= shapes[j][3]:
                parent[root(i)] = root(j)
    fed = {root(i) for i, box in enumerate(shapes)
           if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in vias)}
    return [box for i, box in enumerate(shapes) if root(i) in fed]


def check_rail_stacks(report, layout):
    """No point of a Metal1 rail lies farther than RAIL_REACH along it from a via stack that runs from
    Metal1 to a TopMetal1 shape joined to TopMetal2."""
    print("Rail stacks")
    setting = float(os.environ["PDN_RAIL_REACH"])
    report.check(setting <= RAIL_REACH, f"rail reach setting {setting:g} um, at most {RAIL_REACH:g}")
    for supply in ("VDD", "VSS"):
        top = fed_top_metal1(layout, supply)
        layers = defaultdict(set)
        for name, x, y in layout.special_vias.get(supply, []):
            metals = layout.via_layers[name]
            if len(metals) == 2:
                layers[(x, round(y, 3))].add(tuple(sorted(metals, key=lambda m: (len(m), m))))
        stacks = defaultdict(list)
        for (x, y), pairs in layers.items():
            joined = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in top)
            if joined and all(pair in pairs for pair in STACK):
                stacks[y].append(x)
        rails = layout.rails.get(supply, [])
        far = []
        farthest = 0.0
        for y, x1, x2 in rails:
            xs = sorted(x for x in stacks.get(y, []) if x1 <= x <= x2)
            if not xs:
                far.append((x2 - x1, f"y {y:.2f} x {x1:.2f} to {x2:.2f}: no stack"))
                continue
            gaps = [(xs[0] - x1, x1), (x2 - xs[-1], x2)]
            gaps += [((b - a) / 2, (a + b) / 2) for a, b in zip(xs, xs[1:])]
            distance, at = max(gaps)
            farthest = max(farthest, distance)
            if distance > RAIL_REACH + 0.0005:
                far.append((distance, f"y {y:.2f} x {x1:.2f} to {x2:.2f}: {distance:.1f} um at x {at:.2f}"))
        far.sort(reverse=True)
        report.check(rails and not far,
                     f"{supply}: Metal1 rails within {RAIL_REACH:g} um of a via stack to the top grid "
                     f"({len(far)} of {len(rails)} farther; farthest {farthest:.1f} um)"
                     + "".join(f"\n          {text}" for _, text in far[:6]))


def check_regions(report, layout, lef):
    print("Capture-bus regions")
    core = layout.core()
    width = core[2] - core[0]
    for stage, fraction in (("u_cap_stage1", 1.0 / 3.0), ("u_cap_stage2", 2.0 / 3.0)):
        region = layout.regions.get(stage)
        if not report.check(region is not None, f"region {stage}"):
            continue
        centre = (region[0] + region[2]) / 2.0
        report.check(abs(centre - (core[0] + fraction * width)) < 0.02 * width,
                     f"{stage} centred at {(centre - core[0]) / width:.3f} of the width")
        members = [n for n in layout.components
                   if n.startswith(stage + ".") or n.startswith(stage + "/")]
        outside = [n for n in members if overlap(box_of(layout, lef, n), region) <= 0]
        report.check(members and not outside,
                     f"{len(members)} cells of {stage} inside it ({len(outside)} outside)")


def check_routing(report, layout):
    print("Routing layers")
    high = {layer for layers in layout.routed_layers.values() for layer in layers
            if layer not in ROUTING_LAYERS}
    report.check(not high, "signal wires on Metal1 to Metal5 only" + (f"; found {sorted(high)}" if high else ""))
    report.check("Metal5" in layout.special_layers and "TopMetal1" in layout.special_layers
                 and "TopMetal2" in layout.special_layers,
                 "grid on Metal5 over the memories and on TopMetal1 and TopMetal2")


class Netlist:
    """Connectivity from the DEF, with drivers found by the LEF's pin directions."""

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        self.port_of = {}
        for net, members in layout.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    self.port_of[net] = pin
                    continue
                self.net_of[(inst, pin)] = net
                master = layout.components[inst]["master"]
                if lef[master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def clock_root(self, net):
        """Port behind buffers, inverters and clock gates, with the edge."""
        inverted = False
        for _ in range(64):
            if net in self.port_of and self.driver.get(net) is None:
                return self.port_of[net] + ("/falling" if inverted else "")
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                return None
            master = self.master(inst)
            if pin == "GCLK":
                net = self.net_of.get((inst, "CLK"))
            elif master.startswith("sg13g2_buf"):
                net = self.net_of.get((inst, "A"))
            elif master.startswith("sg13g2_inv"):
                net = self.net_of.get((inst, "A"))
                inverted = not inverted
            else:
                return None
        return None

    def through_buffers(self, net):
        """Net behind any chain of buffers, delay cells and inverters that drives this one, and its sense."""
        inverted = False
        for _ in range(64):
            inst, _pin = self.driver.get(net, (None, None))
            if inst is None:
                break
            master = self.master(inst)
            if master.startswith("sg13g2_inv"):
                inverted = not inverted
            elif not master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                break
            net = self.net_of.get((inst, "A"))
        return net, inverted


def read_scandef(path):
    chains = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+START\s+PIN\s+(\S+)(.*?)\+\s+STOP\s+PIN\s+(\S+)\s*;",
                             text, re.S):
        elements = re.findall(r"(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)", match.group(3))
        chains.append({"name": match.group(1), "in": match.group(2), "out": match.group(4),
                       "elements": elements})
    return chains


def check_scan(report, layout, lef, scandef):
    print("Scan chains")
    netlist = Netlist(layout, lef)
    chains = read_scandef(scandef)
    count = int(os.environ["SCAN_CHAINS"])
    lockup = os.environ["SCAN_LOCKUP_CELL"]
    excluded = env_list("SCAN_EXCLUDE")
    first_stage = os.environ["SYNC_FIRST_STAGE"]
    plain_masters = [pair.split(":")[0] for pair in env_list("SCAN_CELL_MAP")]
    scan_masters = [pair.split(":")[1] for pair in env_list("SCAN_CELL_MAP")]
    if not report.check(len(chains) == count, f"{len(chains)} chains in {scandef}"):
        return

    def unescaped(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    def outside_tap(name):
        return not any(fnmatch.fnmatchcase(unescaped(name), p) for p in excluded)

    plain = [n for n, c in layout.components.items() if c["master"] in plain_masters and outside_tap(n)]
    report.check(not plain, f"every flop outside {' '.join(excluded)} is a scan flop"
                 + (f"; plain: {plain[:5]}" if plain else ""))
    scan_flops = {n for n, c in layout.components.items() if c["master"] in scan_masters}
    lengths = []
    seen = defaultdict(int)
    faults = []
    hops = []
    for chain in chains:
        flops = [e for e in chain["elements"] if layout.components.get(e[0], {}).get("master") in scan_masters]
        lengths.append(len(flops))
        for element in chain["elements"]:
            seen[element[0]] += 1
        previous_net = layout.pin_nets.get(chain["in"], chain["in"])
        last_flop = None
        latch_between = False
        for inst, pin_in, pin_out in chain["elements"]:
            if inst not in layout.components:
                faults.append(f"{chain['name']}: {inst} is not in the layout")
                break
            if netlist.through_buffers(netlist.net_of.get((inst, pin_in))) != (previous_net, False):
                faults.append(f"{chain['name']}: {inst}/{pin_in} is not on the chain's previous net")
            if netlist.master(inst) == lockup:
                if last_flop is None:
                    faults.append(f"{chain['name']}: starts on lockup {inst}")
                elif (netlist.clock_root(netlist.net_of.get((inst, "GATE_N")))
                      != netlist.clock_root(netlist.net_of.get((last_flop, "CLK")))):
                    faults.append(f"{chain['name']}: lockup {inst} is not on the launching clock")
                reset = netlist.driver.get(netlist.net_of.get((inst, "RESET_B")), ("", ""))[0]
                if not layout.components.get(reset, {}).get("master", "").startswith("sg13g2_tiehi"):
                    faults.append(f"{chain['name']}: lockup {inst} has RESET_B not tied high")
                latch_between = True
            else:
                if last_flop is not None:
                    before = netlist.clock_root(netlist.net_of.get((last_flop, "CLK")))
                    here = netlist.clock_root(netlist.net_of.get((inst, "CLK")))
                    if before != here and not latch_between:
                        faults.append(f"{chain['name']}: {last_flop} to {inst} crosses from {before} "
                                      f"to {here} without a lockup latch")
                    if before == here and latch_between:
                        faults.append(f"{chain['name']}: lockup before {inst} within {here}")
                    a = layout.components[last_flop]["at"]
                    b = layout.components[inst]["at"]
                    hops.append(abs(a[0] - b[0]) + abs(a[1] - b[1]))
                last_flop = inst
                latch_between = False
            previous_net = netlist.net_of.get((inst, pin_out))
        out_net = layout.pin_nets.get(chain["out"], chain["out"])
        if netlist.through_buffers(out_net) != (previous_net, False):
            faults.append(f"{chain['name']}: {chain['out']} is not driven by the chain's last flop")
        if fnmatch.fnmatchcase(unescaped(chain["elements"][-1][0]), first_stage):
            faults.append(f"{chain['name']}: ends on the synchronizer stage {chain['elements'][-1][0]}")
    report.check(not faults, "chains stitched from scan_in to scan_out, lockups where clocks change"
                 + ("".join(f"\n          {f}" for f in faults[:12])))
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.check(spread <= 0.01, f"chain lengths {min(lengths)} to {max(lengths)}, within {100 * spread:.2f}%")
    twice = [n for n, k in seen.items() if k > 1]
    missing = sorted(scan_flops - set(seen))
    report.check(not twice and not missing,
                 f"{len(scan_flops)} scan flops each in one chain ({len(missing)} missing, {len(twice)} twice)")
    scan_enable = layout.pin_nets.get("scan_en", "scan_en")
    loose = [n for n in scan_flops
             if netlist.through_buffers(netlist.net_of.get((n, "SCE"))) != (scan_enable, False)]
    report.check(not loose, f"every scan enable driven from scan_en ({len(loose)} not)")
    core = layout.core()
    random_hop = ((core[2] - core[0]) + (core[3] - core[1])) / 3.0
    mean_hop = sum(hops) / len(hops) if hops else 0.0
    report.check(mean_hop < 0.05 * random_hop,
                 f"stitched in placement order: mean step {mean_hop:.1f} um, random order {random_hop:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--scandef", help="scan-chain definition; the chains are checked when given")
    parser.add_argument("--signoff", help="sign-off configuration; its power sources are checked when given")
    args = parser.parse_args()

    lef = read_lef([os.environ["TECH_LEF"], os.environ["SC_LEF"]] + env_list("ADDITIONAL_LEFS"))
    print(f"Reading {args.def_file}")
    layout = Layout(args.def_file, lef, read_lef_vias(os.environ["TECH_LEF"]))
    report = Report()
    check_settings(report)
    check_outline(report, layout, lef, args.netlist)
    boxes = check_macros(report, layout, lef)
    if boxes:
        check_keepouts(report, layout, lef, boxes)
    check_pins(report, layout, boxes)
    check_supply_reach(report, layout)
    if args.signoff:
        check_sources(report, layout, args.signoff)
    check_rail_stacks(report, layout)
    check_regions(report, layout, lef)
    check_routing(report, layout)
    if args.scandef:
        check_scan(report, layout, lef, args.scandef)
    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
