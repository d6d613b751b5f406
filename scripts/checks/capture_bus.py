#!/usr/bin/env python3
"""Capture bus stages and segments."""

import argparse
import re
import sys

from defread import Layout, ReadError, read_lef

STAGES = (("u_cap_stage1", 1.0 / 3.0), ("u_cap_stage2", 2.0 / 3.0))
POSITION_TOLERANCE = 0.01


class Netlist:
    """Loads and drivers of the DEF's nets, by cell kind."""

    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        for net, record in layout.nets.items():
            for owner, pin in record["connections"]:
                self.net_of[(owner, pin)] = net

    def kind(self, inst):
        master = self.layout.components[inst]["master"]
        cell = self.layout.cells[master]
        if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", master):
            return "buffer"
        if re.fullmatch(r"sg13g2_inv_\d+", master):
            return "inverter"
        if cell["class"] == "CORE ANTENNACELL":
            return "antenna"
        if inst.startswith("scan_lockup_"):
            return "lockup"
        if {"D", "Q", "CLK"} <= set(cell["pins"]):
            return "register"
        return "logic"

    def output_net(self, inst):
        pins = self.layout.cells[self.layout.components[inst]["master"]]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(outputs) != 1 or (inst, outputs[0]) not in self.net_of:
            raise ReadError(f"{inst} has no single connected output")
        return self.net_of[(inst, outputs[0])]

    def trace(self, net, parity=0, hops=(), seen=None):
        """Functional ends reached from a net through buffers and inverters, and the faults met."""
        seen = set() if seen is None else seen
        if net in seen:
            return [], [f"loop through {net}"]
        seen.add(net)
        ends = []
        faults = []
        for owner, pin in self.layout.nets[net]["connections"]:
            if owner is None:
                if self.layout.pins[pin]["direction"] == "OUTPUT" and not pin.startswith("scan_out"):
                    ends.append(("port", pin, parity, hops, net))
                continue
            master = self.layout.components[owner]["master"]
            if self.layout.cells[master]["pins"].get(pin) != "INPUT":
                continue
            kind = self.kind(owner)
            if kind in ("buffer", "inverter"):
                step = 1 if kind == "inverter" else 0
                more_ends, more_faults = self.trace(self.output_net(owner), parity ^ step,
                                                    hops + ((owner, net),), seen)
                ends += more_ends
                faults += more_faults
            elif kind == "register" and pin == "D":
                ends.append(("register", owner, parity, hops, net))
            elif (kind == "register" and pin == "SCD") or kind in ("lockup", "antenna"):
                continue
            else:
                faults.append(f"{owner} ({master}) pin {pin} on the path")
        return ends, faults


def segment(netlist, start, start_point, net, expect):
    """The one functional end of a segment, its buffers and lengths."""
    ends, faults = netlist.trace(net)
    ends = [end for end in ends if end[1] != start]
    if len(ends) != 1:
        faults.append(f"{len(ends)} functional ends: {', '.join(end[1] for end in ends) or 'none'}")
    else:
        kind, name, parity, hops, last_net = ends[0]
        if not expect(kind, name):
            faults.append(f"ends at {kind} {name}")
        if parity:
            faults.append(f"inverts through {len(hops)} cells")
    if faults:
        return None, faults

    # Measure along the cells, and along the wires when routed
    layout = netlist.layout
    kind, name, parity, hops, last_net = ends[0]
    points = [start_point] + [layout.centre(inst) for inst, _ in hops]
    points.append(layout.pins[name]["location"] if kind == "port" else layout.centre(name))
    distance = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    wire = sum(layout.nets[hop_net]["length"] for _, hop_net in hops) + layout.nets[last_net]["length"]
    return {"end": name, "buffers": len(hops), "distance": distance, "wire": wire}, []


def inside(layout, inst, box):
    x, y = layout.components[inst]["location"]
    width, height = layout.size(inst)
    return box[0] <= x and box[1] <= y and x + width <= box[2] + 1e-6 and y + height <= box[3] + 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    try:
        layout = Layout(args.def_file, read_lef(args.lef))
        netlist = Netlist(layout)
    except ReadError as error:
        print(f"capture_bus: cannot run: {error}")
        return 2
    failures = 0

    # Find the bus ports
    inputs = sorted((p for p in layout.pins if p.startswith("cap_in_")),
                    key=lambda p: (len(p), p))
    if not inputs:
        print("capture_bus: cannot run: no cap_in_ port")
        return 2
    print(f"Tracing {len(inputs)} bits from the cap_in_ ports")

    # Trace each bit through both stages
    segments = {"port to stage 1": [], "stage 1 to stage 2": [], "stage 2 to port": []}
    used = {stage: set() for stage, _ in STAGES}
    for port in inputs:
        out_port = port.replace("cap_in_", "cap_out_", 1)
        second = third = None
        try:
            first, faults = segment(netlist, port, layout.pins[port]["location"],
                                    netlist.net_of[(None, port)],
                                    lambda kind, name: kind == "register" and name.startswith("u_cap_stage1."))
            if first:
                second, faults = segment(netlist, first["end"], layout.centre(first["end"]),
                                         netlist.output_net(first["end"]),
                                         lambda kind, name: kind == "register"
                                         and name.startswith("u_cap_stage2."))
            if first and second:
                third, faults = segment(netlist, second["end"], layout.centre(second["end"]),
                                        netlist.output_net(second["end"]),
                                        lambda kind, name: kind == "port" and name == out_port)
        except (ReadError, KeyError) as error:
            print(f"capture_bus: cannot run: {port}: {error}")
            return 2
        if faults:
            failures += 1
            print(f"  FAIL {port}: " + "; ".join(faults))
            continue
        used["u_cap_stage1"].add(first["end"])
        used["u_cap_stage2"].add(second["end"])
        for label, result in zip(segments, (first, second, third)):
            segments[label].append((port.replace("cap_in_", "", 1), result))

    # Report the segments
    print("Segments: bits, buffers, cell-to-cell length min / mean / max")
    for label, results in segments.items():
        if not results:
            continue
        buffers = [r["buffers"] for _, r in results]
        lengths = [r["distance"] for _, r in results]
        longest = max(results, key=lambda item: item[1]["distance"])
        line = (f"  {label:19s} {len(results):4d}  {min(buffers)} to {max(buffers)} buffers  "
                f"{min(lengths):6.0f} / {sum(lengths) / len(lengths):6.0f} / {max(lengths):6.0f} um, "
                f"longest {longest[0]}")
        if layout.routed:
            wires = [r["wire"] for _, r in results]
            line += f", routed wire up to {max(wires):.0f} um"
        print(line)

    # Check the stages' registers and regions
    core = layout.core()
    width = core[2] - core[0]
    for stage, fraction in STAGES:
        registers = [name for name in layout.components
                     if name.startswith(stage + ".") and netlist.kind(name) == "register"]
        extra = sorted(set(registers) - used[stage])
        if extra:
            failures += 1
            print(f"  FAIL {stage}: {len(extra)} registers outside the traced bits, such as {extra[0]}")
        if stage not in layout.regions:
            failures += 1
            print(f"  FAIL {stage}: no region")
            continue
        box = layout.regions[stage]
        position = ((box[0] + box[2]) / 2 - core[0]) / width
        outside = [name for name in registers if not inside(layout, name, box)]
        placed = abs(position - fraction) <= POSITION_TOLERANCE
        print(f"  {stage}: {len(registers)} registers, region centred at {position:.4f} of the core width "
              f"({fraction:.4f} wanted), {len(outside)} registers outside it")
        if not placed:
            failures += 1
            print(f"  FAIL {stage}: region centre off by more than {POSITION_TOLERANCE:.0%} of the width")
        for name in outside[:5]:
            print(f"  FAIL {stage}: {name} at {layout.components[name]['location']} lies outside {box}")
        failures += len(outside)

    bits = len(segments["stage 2 to port"])
    if failures:
        print(f"capture_bus: FAIL, {failures} faults, {bits} of {len(inputs)} bits pass")
        return 1
    print(f"capture_bus: pass, {bits} bits through exactly two register stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
