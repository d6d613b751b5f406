#!/usr/bin/env python3
"""Power of sse by group and by unit, for the workload and the MBIST load"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import saif_pins  # noqa: E402

GROUPS = ["clock tree", "register clock pins", "register data", "logic", "macros"]
UNIT_ORDER = ["u_fft", "u_loop", "u_detect", "u_apb", "u_ftest", "u_average", "u_window", "u_input", "u_eigen",
              "u_cap_stage", "u_mbist", "u_tap", "top", "memories", "shared clock tree"]
UNIT_LABELS = {"u_cap_stage": "u_cap_stage1/2", "u_mbist": "u_mbist and collars",
               "top": "top level and shared logic", "memories": "memories (15 macros)"}
CLOCK_PORTS = ["clk", "pclk", "tck"]
IDLE_SHARE = 0.01


def read_power(path):
    """Group totals of the power report, and each cell's cell name and total power in watts"""
    groups = {}
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "#group":
                groups[fields[1]] = float(fields[5])
            elif fields[0] != "instance":
                if len(fields) != 6:
                    raise SystemExit(f"unreadable line in {path}: {line.strip()}")
                cells[fields[0]] = (fields[1], float(fields[5]))
    if "Total" not in groups or not cells:
        raise SystemExit(f"{path} holds no power table")
    return groups, cells


class Design:
    """Connectivity, cell kinds and units of the netlist"""

    def __init__(self, netlist_path, liberty_files, registers):
        self.ports, self.instances = netlist.read_netlist(netlist_path)
        directions = netlist.read_directions(liberty_files)
        self.registers = set(registers)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins:
                if netlist.is_output(directions, cell, pin):
                    self.outputs[name].append(net)
                else:
                    self.inputs[name].append(net)
                    self.loads[net].append((name, pin))
        self.macros = {name for name, (cell, _) in self.instances.items() if cell.startswith("RM_")}
        self.clock_cells, self.clock_sinks = self.trace_clocks()
        self.sink_units = {}
        self.cone_units = {}

    def trace_clocks(self):
        """Cells on the clock nets from the clock ports, and the register and memory pins they reach"""
        cells = set()
        sinks = collections.defaultdict(list)
        nets = [port for port in CLOCK_PORTS if port in self.ports]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.loads[net]:
                cell = self.instances[name][0]
                if not self.outputs[name]:
                    continue
                if name in self.registers or name in self.macros:
                    sinks[net].append(name)
                    continue
                if "lgcp" in cell and pin != "CLK":
                    continue
                if not any(kind in cell for kind in ("_buf_", "_inv_", "_dlygate", "lgcp")):
                    raise SystemExit(f"clock net {net} reaches {cell} {name} pin {pin}, which is neither a buffer nor a gate")
                cells.add(name)
                for output in self.outputs[name]:
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        return cells, sinks

    def unit(self, name):
        if name in self.macros:
            return "memories"
        return netlist.unit_of(name) or "top"

    def clock_unit(self, name):
        """The unit whose registers alone a clock cell drives, or the shared tree"""
        if name in self.sink_units:
            return self.sink_units[name]
        units = set()
        stack = [name]
        seen = {name}
        while stack:
            cell = stack.pop()
            for net in self.outputs[cell]:
                units.update(self.unit(sink) for sink in self.clock_sinks.get(net, []))
                for load, pin in self.loads[net]:
                    if load in self.clock_cells and load not in seen:
                        seen.add(load)
                        stack.append(load)
        unit = units.pop() if len(units) == 1 else "shared clock tree"
        self.sink_units[name] = unit
        return unit

    def logic_unit(self, name):
        """The unit whose registers and memories alone a logic cell feeds; ports and shared cones go to the top"""
        named = netlist.unit_of(name)
        if named:
            return named
        stack = [(name, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in self.cone_units:
                continue
            pending = []
            units = set()
            for net in self.outputs[cell]:
                if net in self.ports:
                    units.add("top")
                for load, pin in self.loads[net]:
                    if load in self.registers or load in self.macros:
                        units.add(self.unit(load))
                    elif load in self.clock_cells:
                        units.add(self.clock_unit(load))
                    elif netlist.unit_of(load):
                        units.add(netlist.unit_of(load))
                    elif load in self.cone_units:
                        units.update(self.cone_units[load])
                    else:
                        pending.append(load)
            if pending and not expanded:
                stack.append((cell, True))
                stack.extend((load, False) for load in pending)
                continue
            for load in pending:
                units.update(self.cone_units.get(load, {"top"}))
            if any(net in self.ports for net in self.inputs[cell]):
                units = {"top"}
            self.cone_units[cell] = frozenset(units)
        units = self.cone_units[name]
        return next(iter(units)) if len(units) == 1 else "top"


def breakdown(design, power_path, held_path):
    """Power in watts by unit and group, and the report's own group totals"""
    groups, cells = read_power(power_path)
    _, held = read_power(held_path)
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, total) in cells.items():
        if name in design.macros:
            table["memories"]["macros"] += total
        elif name in design.clock_cells:
            table[design.clock_unit(name)]["clock tree"] += total
        elif name in held:
            unit = design.unit(name)
            clock = held[name][1]
            table[unit]["register clock pins"] += clock
            table[unit]["register data"] += total - clock
        else:
            table[design.logic_unit(name)]["logic"] += total

    # Hold the grouping to the report's own
    totals = {group: sum(table[unit][group] for unit in table) for group in GROUPS}
    checks = [("clock tree", totals["clock tree"], groups["Clock"]), ("macros", totals["macros"], groups["Macro"]),
              ("registers", totals["register clock pins"] + totals["register data"], groups["Sequential"]),
              ("logic", totals["logic"], groups["Combinational"]), ("total", sum(totals.values()), groups["Total"])]
    for label, ours, report in checks:
        if abs(ours - report) > max(1e-6, 0.002 * report):
            raise SystemExit(f"{power_path}: {label} adds up to {ours * 1e3:.3f} mW, the report gives {report * 1e3:.3f} mW")
    return table, groups


def read_register_changes(path, design, saif_path, held):
    """Registers of each unit, the share of cycles in which any changes, each one's mean share, and the
    idle ones with their clock pins' power"""
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["unit", "registers", "cycles", "cycles_changed", "register_changes"]:
            raise SystemExit(f"{path} is not a table of register changes")
        for line in handle:
            unit, count, cycles, changed, flips = line.split("\t")
            rows[unit] = {"registers": int(count), "cycles": int(cycles), "any": int(changed) / int(cycles),
                          "each": int(flips) / (int(cycles) * int(count)), "idle": 0, "idle_clock": 0.0}
    _, nets = saif_pins.read_saif(saif_path, "sse_tb/dut")
    for name in design.registers:
        unit = design.unit(name)
        cell, pins = design.instances[name]
        outputs = [net for pin, net in pins if pin == "Q"]
        if unit not in rows or not outputs or not netlist.is_flop(cell):
            continue
        if nets[outputs[0]].get("TC", 0) < IDLE_SHARE * rows[unit]["cycles"]:
            rows[unit]["idle"] += 1
            rows[unit]["idle_clock"] += held[name][1]
    counted = sum(row["registers"] for row in rows.values())
    if counted != sum(1 for name in design.registers if netlist.is_flop(design.instances[name][0])):
        raise SystemExit(f"{path} counts {counted} registers, which is not the netlist's number")
    return rows


def mw(value):
    return f"{value * 1e3:.1f}"


def group_table(loads):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Group"]
    lines += [f"     - {label} (mW)" for label, _ in loads]
    for group in GROUPS + ["total"]:
        lines.append(f"   * - {group}")
        for _, table in loads:
            if group == "total":
                value = sum(sum(row.values()) for row in table.values())
            else:
                value = sum(row[group] for row in table.values())
            lines.append(f"     - {mw(value)}")
    return lines


def unit_table(table, changes=None):
    columns = ["Unit", "Registers"] + [f"{group} (mW)" for group in GROUPS] + ["total (mW)"]
    if changes:
        columns += ["cycles with a change", "each register", "registers under 1%", "their clock pins (mW)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append(f"   * - {columns[0]}")
    lines += [f"     - {column}" for column in columns[1:]]
    for unit in UNIT_ORDER + sorted(set(table) - set(UNIT_ORDER)):
        row = table.get(unit, {})
        lines.append(f"   * - {UNIT_LABELS.get(unit, unit)}")
        stats = (changes or {}).get(unit)
        lines.append(f"     - {stats['registers'] if stats else ''}")
        lines += [f"     - {mw(row.get(group, 0.0))}" for group in GROUPS]
        lines.append(f"     - {mw(sum(row.values()))}")
        if changes:
            if stats:
                lines += [f"     - {100 * stats['any']:.1f}%", f"     - {100 * stats['each']:.2f}%",
                          f"     - {stats['idle']}", f"     - {mw(stats['idle_clock'])}"]
            else:
                lines += ["     - ", "     - ", "     - ", "     - "]
    return lines


def write_tsv(path, table):
    with open(path, "w") as handle:
        handle.write("unit\t" + "\t".join(f"{group.replace(' ', '_')}_mw" for group in GROUPS) + "\ttotal_mw\n")
        for unit in sorted(table):
            row = table[unit]
            values = "\t".join(f"{row.get(group, 0.0) * 1e3:.4f}" for group in GROUPS)
            handle.write(f"{unit}\t{values}\t{sum(row.values()) * 1e3:.4f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="folder of the instance tables that breakdown.tcl writes")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="register changes of the workload window")
    parser.add_argument("--saif", required=True, help="net activity of the workload window")
    args = parser.parse_args()

    tables = {name: os.path.join(args.power_dir, f"{name}.tsv")
              for name in ("workload_instances", "workload_held", "mbist_instances", "mbist_held", "workload_run_groups")}
    for path in list(tables.values()) + [args.registers, args.saif]:
        if not os.path.isfile(path):
            raise SystemExit(f"breakdown: missing {path}")
    _, held = read_power(tables["workload_held"])
    design = Design(args.netlist, args.liberty, held)
    print(f"breakdown: {len(design.instances)} instances, {len(design.registers)} registers, "
          f"{len(design.clock_cells)} clock tree cells, {len(design.macros)} memories")

    workload, workload_groups = breakdown(design, tables["workload_instances"], tables["workload_held"])
    mbist, mbist_groups = breakdown(design, tables["mbist_instances"], tables["mbist_held"])
    changes = read_register_changes(args.registers, design, args.saif, held)
    write_tsv(os.path.join(args.power_dir, "workload_units.tsv"), workload)
    write_tsv(os.path.join(args.power_dir, "mbist_units.tsv"), mbist)

    lines = ["Power by group", "", *group_table([("workload window", workload), ("MBIST load", mbist)]), ""]
    with open(tables["workload_run_groups"]) as handle:
        run = {fields[1]: float(fields[5]) for fields in (line.split("\t") for line in handle)}
    lines += ["Whole workload run, report groups (mW): " + ", ".join(
        f"{group.lower()} {mw(run[group])}" for group in ("Clock", "Sequential", "Combinational", "Macro", "Total")), ""]
    idle = sum(row["idle"] for row in changes.values())
    idle_clock = sum(row["idle_clock"] for row in changes.values())
    lines += [f"Registers that change in under 1% of the window's cycles: {idle}, whose clock pins draw "
              f"{mw(idle_clock)} mW", ""]
    lines += ["Workload window by unit", "", *unit_table(workload, changes), "",
              "MBIST load by unit", "", *unit_table(mbist), ""]
    text = "\n".join(lines)
    with open(os.path.join(args.power_dir, "breakdown.rst"), "w") as handle:
        handle.write(text)
    print(text)
    print(f"breakdown: workload {mw(workload_groups['Total'])} mW, MBIST {mw(mbist_groups['Total'])} mW, "
          f"tables in {args.power_dir}")


if __name__ == "__main__":
    main()
