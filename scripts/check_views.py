#!/usr/bin/env python3
"""Check of the hand-off views against the final layout."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import def_statements  # noqa: E402

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal2"
SUPPLY_PINS = 6
ORIENTED = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
# Inputs and outputs of every interface, with both end bits of a bus
CHECK_PORTS = [
    "smp_valid", "smp_start", "smp_data[0]", "smp_data[23]", "smp_ready",
    "cap_in_valid", "cap_in_data[0]", "cap_in_data[127]", "cap_out_valid", "cap_out_data[0]",
    "cap_out_data[127]",
    "rpt_ready", "rpt_valid", "rpt_data[0]", "rpt_data[31]",
    "apb_psel", "apb_pwrite", "apb_paddr[2]", "apb_paddr[11]", "apb_pwdata[0]", "apb_pwdata[31]",
    "apb_prdata[0]", "apb_prdata[31]", "apb_pready", "apb_pslverr",
    "tap_tms", "tap_tdi", "tap_tdo",
]
# Ports that a top times in scan shift: both end chains' inputs and outputs, and the enable
SHIFT_PORTS = ["scan_in[0]", "scan_in[7]", "scan_out[0]", "scan_out[7]", "scan_en"]
MODE_PORTS = {"func": CHECK_PORTS, "shift": SHIFT_PORTS}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1
        return passed


def rounded(box):
    return tuple(round(value, 3) for value in box)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def read_def_pins(path):
    """Die and pins of the DEF: {name: (direction, use, [(layer, box)])}."""
    die = None
    units = 1000.0
    pins = {}
    for section, words in def_statements(path):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = rounded([number / units for number in numbers[:4]])
            continue
        if section != "PINS":
            if pins:
                break
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        layer = rect = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                rect = [int(words[index + k]) for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                turn = ORIENTED[words[index + 5]]
                corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                shapes.append((layer, rounded([min(xs) / units, min(ys) / units,
                                               max(xs) / units, max(ys) / units])))
        pins[name] = (direction, use, sorted(shapes))
    return die, pins


def read_lef(path):
    """Size, pins as in read_def_pins, and obstructions by layer of the LEF abstract."""
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["INOUT", "SIGNAL", []]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = rounded([float(word) for word in words[1:5]])
            if in_obs:
                obstructions[layer].append(box)
            elif pin:
                pins[pin][2].append((layer, box))
    return size, {name: (d, u, sorted(s)) for name, (d, u, s) in pins.items()}, obstructions


def netlist_ports(path):
    """{bit name: direction} of the netlist's top module."""
    ports = {}
    text = open(path).read()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def liberty_ports(path):
    """{pin name: direction} of the Liberty cell."""
    ports = {}
    text = open(path).read()
    for name, direction in re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports[name] = direction
    return ports


def check_files(report, views, design):
    corners = os.environ["VIEW_CORNERS"].split()
    modes = os.environ["VIEW_MODES"].split()
    files = [f"{design}.gds", f"{design}.v", f"{design}_pg.v", f"{design}.lef",
             f"scan/{design}.scandef", "scan/scan_chains.csv", "scan/scan_chains.rst"]
    files += [f"lib/{design}_{mode}_{corner}.lib" for mode in os.environ["VIEW_LIB_MODES"].split()
              for corner in corners]
    files += [f"spef/{design}_{corner}.spef" for corner in corners]
    files += [f"sdc/{mode}.sdc" for mode in modes]
    missing = [name for name in files if not (views / name).is_file() or (views / name).stat().st_size == 0]
    return report.check(not missing, f"{len(files) - len(missing)} of {len(files)} view files in {views}"
                        + (f"; missing {' '.join(missing)}" if missing else ""))


def check_abstract(report, lef_path, def_path):
    print(f"Abstract {lef_path} against {def_path}")
    size, lef_pins, obstructions = read_lef(lef_path)
    die, def_pins = read_def_pins(def_path)
    if not report.check(die is not None and def_pins, f"die and {len(def_pins)} pins read from {def_path}"):
        return
    report.check(size == (round(die[2] - die[0], 3), round(die[3] - die[1], 3)) and die[:2] == (0, 0),
                 f"size {size[0]:g} x {size[1]:g} um against die {die}" if size else "no SIZE in the LEF")

    # Pins by name, direction, layer and place
    names = sorted(set(lef_pins) | set(def_pins))
    faults = []
    for name in names:
        if name not in lef_pins or name not in def_pins:
            faults.append(f"{name} only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        def_direction, def_use, def_shapes = def_pins[name]
        if lef_direction != def_direction or lef_use != def_use:
            faults.append(f"{name} is {lef_direction} {lef_use} in the LEF and {def_direction} {def_use} in the DEF")
        if lef_shapes != def_shapes:
            shown = lambda shapes: ", ".join(f"{layer} {' '.join(f'{v:g}' for v in box)}" for layer, box in shapes)
            faults.append(f"{name} at {shown(lef_shapes)} in the LEF, {shown(def_shapes)} in the DEF")
    signals = [name for name in names if name not in SUPPLIES]
    report.check(not faults, f"{len(signals)} signal and {len(SUPPLIES)} supply pins agree in name, direction, "
                 f"layer and place" + "".join(f"\n      {fault}" for fault in faults[:10]))

    # Supply pins
    for name, use in SUPPLIES.items():
        direction, found_use, shapes = lef_pins.get(name, ("", "", []))
        on_layer = [box for layer, box in shapes if layer == SUPPLY_LAYER]
        report.check(found_use == use and len(on_layer) == SUPPLY_PINS == len(shapes),
                     f"{name}: {len(on_layer)} {SUPPLY_LAYER} pins, USE {found_use or 'none'}")

    # Supply pins at the die edge, with no obstruction on their layer between pin and edge
    # The way in is the band of the pin's own width from the edge that it touches to its far end.
    for name in SUPPLIES:
        _direction, _use, shapes = lef_pins.get(name, ("", "", []))
        away = []
        blocked = []
        for layer, box in shapes:
            x1, y1, x2, y2 = box
            distances = {"south": y1, "north": size[1] - y2, "west": x1, "east": size[0] - x2} if size else {}
            if not distances:
                away.append("no SIZE")
                continue
            edge = min(distances, key=distances.get)
            if distances[edge] > 0.0005:
                away.append(f"{layer} {' '.join(f'{v:g}' for v in box)} lies {distances[edge]:g} um from the {edge} edge")
            way = {"south": (x1, 0.0, x2, y2), "north": (x1, y1, x2, size[1]),
                   "west": (0.0, y1, x2, y2), "east": (x1, y1, size[0], y2)}[edge]
            hits = [block for block in obstructions.get(layer, []) if overlap(way, block)]
            if hits:
                blocked.append(f"{layer} {' '.join(f'{v:g}' for v in box)} behind the obstruction "
                               f"{' '.join(f'{v:g}' for v in hits[0])}")
        report.check(shapes and not away, f"{name}: {len(shapes) - len(away)} of {len(shapes)} pins touch the "
                     "abstract's edge" + "".join(f"\n      {text}" for text in away[:6]))
        report.check(shapes and not blocked, f"{name}: {len(shapes) - len(blocked)} of {len(shapes)} pins with no "
                     "obstruction on their layer between pin and edge"
                     + "".join(f"\n      {text}" for text in blocked[:6]))

    # Obstructions on every layer, open at the pins
    absent = [layer for layer in OBSTRUCTED if not obstructions.get(layer)]
    report.check(not absent, f"obstructions on {' '.join(OBSTRUCTED)}"
                 + (f"; none on {' '.join(absent)}" if absent else ""))
    covered = sorted({name for name, (_d, _u, shapes) in lef_pins.items() for layer, box in shapes
                      if any(overlap(box, block) for block in obstructions.get(layer, []))})
    report.check(not covered, f"no obstruction over a pin ({len(covered)} covered"
                 + (f": {' '.join(covered[:8])})" if covered else ")"))


def check_liberty(report, views, design, ports):
    print("Timing views")
    for path in [views / "lib" / f"{design}_{mode}_{corner}.lib" for mode in os.environ["VIEW_LIB_MODES"].split()
                 for corner in os.environ["VIEW_CORNERS"].split()]:
        if not path.is_file():
            report.check(False, f"{path} missing")
            continue
        found = liberty_ports(path)
        wrong = [f"{name} {found.get(name, 'missing')}" for name, way in ports.items() if found.get(name) != way]
        wrong += [f"{name} not in the netlist" for name in found if name not in ports]
        report.check(ports and not wrong, f"{path.name}: {len(found)} pins, as the netlist's {len(ports)} ports"
                     + (f"; {', '.join(wrong[:6])}" if wrong else ""))


def logical_lines(text):
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def check_sdc_text(report, views):
    print("Mode constraints")
    for mode in os.environ["VIEW_MODES"].split():
        path = views / "sdc" / f"{mode}.sdc"
        if not path.is_file():
            report.check(False, f"{path} missing")
            continue
        lines = [line.strip() for line in logical_lines(path.read_text()) if not line.strip().startswith("#")]
        sourced = [line for line in lines if re.match(r"(source|read_sdc|include)\b", line)]
        referenced = [line for line in lines if "-reference_pin" in line]
        procs = [line for line in lines if re.match(r"proc\b", line)]
        report.check(lines and not sourced and not referenced and not procs,
                     f"{path.name}: {len(lines)} commands, {len(sourced)} reading other files, "
                     f"{len(procs)} procs, {len(referenced)} reference pins")


def run_session(command, side, env, work, mode="func"):
    log = work / (f"{mode}_{side}.log" if side != "sdc" else "sdc.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command) + [str(Path(__file__).with_name("check_views.tcl"))],
                                    env=dict(env, CHECK_SIDE=side, CHECK_MODE=mode,
                                             CHECK_PORTS=" ".join(MODE_PORTS[mode])),
                                    stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        return 1, f"{command}: {error}"
    return result.returncode, log.read_text()


def check_sdc_reading(report, command, env, work):
    code, text = run_session(command, "sdc", env, work)
    for mode in os.environ["VIEW_MODES"].split():
        match = re.search(rf"^check_views: reading {mode}\n(.*?)^check_views: read {mode}$", text, re.M | re.S)
        complaints = re.findall(r"^.*(?:WARNING|ERROR|Error).*$", match.group(1), re.M) if match else ["not read"]
        report.check(code == 0 and match and not complaints,
                     f"sdc/{mode}.sdc reads back on the views' netlist and libraries alone"
                     + (f" ({len(complaints)} complaints: {complaints[0].strip()})" if complaints else ""))


def timing_sdc(views, work, mode):
    """The mode with the clock ports undriven, whole for the flat block and by ports for the wrapper."""
    lines = logical_lines((views / "sdc" / f"{mode}.sdc").read_text())
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", "\n".join(lines), re.M))
    flat = [line for line in lines if not (line.startswith("set_driving_cell")
                                          and re.search(r"\[get_ports \{(\S+)\}\]$", line)
                                          and re.search(r"\[get_ports \{(\S+)\}\]$", line).group(1) in clocks)]
    wrapper = [line for line in flat if not re.search(r"get_(pins|cells|nets)\b", line)]
    (work / f"{mode}_flat.sdc").write_text("\n".join(flat) + "\n")
    (work / f"{mode}_wrapper.sdc").write_text("\n".join(wrapper) + "\n")
    return clocks


def write_wrapper(work, design, netlist_path):
    text = open(netlist_path).read()
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?[^;]+;)", text, re.M)
    names = [name for line in declarations for name in re.sub(r"^\S+\s+(\[\d+:\d+\]\s+)?", "", line)
             .rstrip(";").replace(",", " ").split()]
    lines = [f"module {design}_wrapper ({', '.join(names)});"]
    lines += [f"  {line}" for line in declarations]
    lines.append(f"  {design} u_{design} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    (work / "wrapper.v").write_text("\n".join(lines) + "\n")


def read_figures(path):
    figures = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            port, direction, arrival, slack = line.split("\t")
            figures[port] = (direction, None if arrival == "none" else float(arrival),
                             None if slack == "none" else float(slack))
    return figures


def check_timing(report, command, env, views, work, design, tolerance, mode):
    print(f"Slow {mode} view against flat timing, within {tolerance * 1000:g} ps")
    timing_sdc(views, work, mode)
    write_wrapper(work, design, views / f"{design}.v")
    results = {}
    for side in ("flat", "wrapper"):
        (work / f"{mode}_{side}.tsv").unlink(missing_ok=True)
        code, _text = run_session(command, side, env, work, mode)
        results[side] = read_figures(work / f"{mode}_{side}.tsv")
        report.check(code == 0 and results[side],
                     f"{mode} {side} session at the slow corner ({work / f'{mode}_{side}.log'})")
    flat, model = results["flat"], results["wrapper"]
    for port in MODE_PORTS[mode]:
        if port not in flat or port not in model:
            report.check(False, f"{port}: not timed")
            continue
        direction, flat_arrival, flat_slack = flat[port]
        _, model_arrival, model_slack = model[port]
        if flat_slack is None or model_slack is None:
            report.check(False, f"{port}: no path (flat {flat_slack}, view {model_slack})")
            continue
        if direction == "input":
            gap = model_slack - flat_slack
            report.check(abs(gap) <= tolerance, f"{port} setup slack {model_slack:.3f} ns in the view, "
                         f"{flat_slack:.3f} flat ({gap * 1000:+.0f} ps)")
        else:
            gap = model_arrival - flat_arrival
            report.check(abs(gap) <= tolerance and abs(model_slack - flat_slack) <= tolerance,
                         f"{port} clock to output {model_arrival:.3f} ns in the view, {flat_arrival:.3f} flat "
                         f"({gap * 1000:+.0f} ps), slack {model_slack:.3f} against {flat_slack:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--work", type=Path, required=True, help="folder for the timing sessions")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns")
    args = parser.parse_args()
    design = os.environ["DESIGN_NAME"]
    report = Report()
    args.work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, VIEWS_DIR=str(args.views.resolve()), CHECK_WORK=str(args.work.resolve()))

    print("Files")
    found = check_files(report, args.views, design)
    found = report.check(Path(args.def_file).is_file(), f"final layout {args.def_file}") and found
    if not found:
        print(f"check_views: FAIL, {report.failures} checks failed")
        return 1
    check_abstract(report, args.views / f"{design}.lef", args.def_file)
    ports = netlist_ports(args.views / f"{design}.v")
    check_liberty(report, args.views, design, ports)
    check_sdc_text(report, args.views)
    check_sdc_reading(report, args.run, env, args.work)
    for mode in os.environ["VIEW_LIB_MODES"].split():
        if mode not in MODE_PORTS:
            report.check(False, f"no ports to time for the {mode} view")
            continue
        check_timing(report, args.run, env, args.views, args.work, design, args.tolerance, mode)

    if report.failures:
        print(f"check_views: FAIL, {report.failures} checks failed")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
