#!/usr/bin/env python3
"""Monitors of registers and clock gates for the netlist simulations."""

import argparse
import re

CELL = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)
REGISTER = re.compile(r"^sg13g2_s?df\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")

# Units whose registers are counted together
UNIT_GROUPS = {"u_collar": "u_mbist", "u_cap_stage": "u_cap_stage", "u_rst_sync": "top"}


def read_cells(netlist):
    """Cell and instance name of every instance, names without their escape."""
    with open(netlist) as handle:
        return [(cell, name.strip().lstrip("\\")) for cell, name in CELL.findall(handle.read())]


def unit_of(name):
    if not name.startswith("u_") or "." not in name:
        return "top"
    unit = name.split(".", 1)[0]
    for prefix, group in UNIT_GROUPS.items():
        if unit.startswith(prefix):
            return group
    return unit


def reference(scope, name, pin):
    return f"{scope}.\\{name} .{pin}"


def write_registers(cells, scope, bench, path):
    """Module that counts, over a window of clk cycles, the cycles in which each unit's registers change."""
    units = {}
    for cell, name in cells:
        if REGISTER.match(cell):
            units.setdefault(unit_of(name), []).append(name)
    if not units:
        raise SystemExit("monitors: no register in the netlist")
    names = sorted(units)
    lines = [
        "// Register activity by unit, written by monitors.py",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module netlist_register_monitor;",
        "",
        f"  localparam int UNITS = {len(names)};",
        f"  localparam string NAMES [UNITS] = '{{{', '.join(f'{chr(34)}{unit}{chr(34)}' for unit in names)}}};",
        f"  localparam string LABELS [UNITS] = '{{{', '.join(f'{chr(34)}{unit:12}{chr(34)}' for unit in names)}}};",
        f"  localparam int SIZES [UNITS] = '{{{', '.join(str(len(units[unit])) for unit in names)}}};",
        "",
    ]
    for index, unit in enumerate(names):
        bits = ",\n    ".join(reference(scope, name, "Q") for name in sorted(units[unit]))
        lines.append(f"  wire [{len(units[unit]) - 1}:0] unit_{index} = {{\n    {bits}}};")
    lines += [
        "",
        "  realtime     start_ns = 0.0;",
        "  realtime     stop_ns = 0.0;",
        "  string       window_file = \"\";",
        "  string       table_file = \"\";",
        "  realtime     first_report_ns = -1.0;",
        "  realtime     last_sample_ns = -1.0;",
        "  longint      cycles = 0;",
        "  longint      changed [UNITS];",
        "  longint      flips [UNITS];",
        "",
    ]
    for index in range(len(names)):
        lines.append(f"  logic [{len(units[names[index]]) - 1}:0] last_{index};")
    lines += [
        "",
        "  // Find the window: from the first report to the last sample taken",
        f"  always @(posedge {bench}.clk) begin",
        f"    if ({bench}.rpt_valid === 1'b1 && {bench}.rpt_ready === 1'b1 && first_report_ns < 0.0)",
        "      first_report_ns = $realtime;",
        f"    if ({bench}.smp_valid === 1'b1 && {bench}.smp_ready === 1'b1)",
        "      last_sample_ns = $realtime;",
        "  end",
        "",
        "  // Count the cycles of the window in which each unit's registers change",
        f"  always @(posedge {bench}.clk) begin",
        "    if (stop_ns > 0.0 && $realtime > start_ns && $realtime <= stop_ns) begin",
        "      cycles++;",
    ]
    for index in range(len(names)):
        lines += [
            f"      if (unit_{index} !== last_{index}) changed[{index}]++;",
            f"      flips[{index}] += $countones(unit_{index} ^ last_{index});",
        ]
    lines.append("    end")
    for index in range(len(names)):
        lines.append(f"    last_{index} = unit_{index};")
    lines += [
        "  end",
        "",
        "  initial begin",
        "    foreach (changed[index]) begin",
        "      changed[index] = 0;",
        "      flips[index] = 0;",
        "    end",
        "    void'($value$plusargs(\"window_file=%s\", window_file));",
        "    void'($value$plusargs(\"register_table=%s\", table_file));",
        "    if ($value$plusargs(\"window_start_ns=%f\", start_ns) && $value$plusargs(\"window_stop_ns=%f\", stop_ns)) begin",
        "      $display(\"activity: window %0.3f to %0.3f ns\", start_ns, stop_ns);",
        "      #(stop_ns - $realtime + 0.001);",
        "      write_table();",
        "      $finish;",
        "    end",
        "  end",
        "",
        "  task automatic write_table();",
        "    int file;",
        "    if (cycles == 0) begin",
        "      $display(\"activity: FAIL, no clk cycle in the window\");",
        "      return;",
        "    end",
        "    file = $fopen(table_file, \"w\");",
        "    if (file == 0) begin",
        "      $display(\"activity: FAIL, cannot write %s\", table_file);",
        "      return;",
        "    end",
        "    $fdisplay(file, \"unit\\tregisters\\tcycles\\tcycles_changed\\tregister_changes\");",
        "    for (int index = 0; index < UNITS; index++) begin",
        "      $fdisplay(file, \"%s\\t%0d\\t%0d\\t%0d\\t%0d\", NAMES[index],",
        "                SIZES[index], cycles, changed[index], flips[index]);",
        "      $display(\"activity: %s %6d registers, changed in %6.2f%% of %0d cycles, each in %6.2f%%\", LABELS[index],",
        "               SIZES[index], 100.0 * changed[index] / cycles, cycles, 100.0 * flips[index] / (cycles * SIZES[index]));",
        "    end",
        "    $fclose(file);",
        "    $display(\"ACTIVITY PASS\");",
        "  endtask",
        "",
        "  // Give the next run its window",
        "  final begin",
        "    int file;",
        "    if (window_file != \"\") begin",
        "      if (first_report_ns < 0.0 || last_sample_ns <= first_report_ns) begin",
        "        $display(\"activity: FAIL, no window between a first report and a last sample\");",
        "      end else begin",
        "        file = $fopen(window_file, \"w\");",
        "        $fdisplay(file, \"%0.3f %0.3f\", first_report_ns, last_sample_ns);",
        "        $fclose(file);",
        "        $display(\"activity: first report at %0.3f ns, last sample at %0.3f ns\", first_report_ns, last_sample_ns);",
        "      end",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"monitors: {sum(len(regs) for regs in units.values())} registers in {len(units)} units to {path}")


def write_gates(cells, scope, bench, path):
    """Module that records each clock gate's enable in the clk cycles of the march."""
    gates = sorted(name for cell, name in cells if CLOCK_GATE.match(cell))
    macros = sorted(name for cell, name in cells if cell.startswith("RM_IHPSG13_"))
    if not macros:
        raise SystemExit("monitors: no memory in the netlist")
    count = max(len(gates), 1)
    lines = [
        "// Clock gate enables in the march, written by monitors.py",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module netlist_gate_monitor;",
        "",
        f"  localparam int GATES = {len(gates)};",
    ]
    if gates:
        lines.append(f"  localparam string NAMES [GATES] = '{{\n    {','.join(chr(10) + '    ' + chr(34) + name + chr(34) for name in gates).lstrip()}}};")
        bits = ",\n    ".join(reference(scope, name, "GATE") for name in reversed(gates))
        lines.append(f"  wire [GATES-1:0] enable = {{\n    {bits}}};")
    else:
        lines += ["  localparam string NAMES [1] = '{\"\"};", "  wire [0:0] enable = 1'b0;"]
    bist = " &&\n    ".join(f"{reference(scope, name, 'A_BIST_EN')} === 1'b1" for name in macros)
    lines += [
        "",
        "  // The march runs while every memory is on its BIST port",
        f"  wire march = (\n    {bist});",
        "",
        "  string  table_file = \"\";",
        "  longint march_cycles = 0;",
        f"  longint high [{count}];",
        f"  longint unknown [{count}];",
        "",
        "  initial begin",
        "    foreach (high[index]) begin",
        "      high[index] = 0;",
        "      unknown[index] = 0;",
        "    end",
        "    void'($value$plusargs(\"gate_table=%s\", table_file));",
        "  end",
        "",
        "  // Sample each enable at the clk edge, where the gate's latch closes on it",
        f"  always @(posedge {bench}.clk) begin",
        "    if (march) begin",
        "      march_cycles++;",
        "      for (int index = 0; index < GATES; index++) begin",
        "        if (enable[index] === 1'b1)",
        "          high[index]++;",
        "        else if (enable[index] !== 1'b0)",
        "          unknown[index]++;",
        "      end",
        "    end",
        "  end",
        "",
        "  // Write one row a gate",
        "  final begin",
        "    int file;",
        "    int closed = 0;",
        "    if (table_file != \"\") begin",
        "      file = $fopen(table_file, \"w\");",
        "      $fdisplay(file, \"gate\\tmarch_cycles\\tcycles_high\\tcycles_unknown\\tstate\");",
        "      for (int index = 0; index < GATES; index++) begin",
        "        if (march_cycles > 0 && high[index] == 0 && unknown[index] == 0)",
        "          closed++;",
        "        $fdisplay(file, \"%s\\t%0d\\t%0d\\t%0d\\t%s\", NAMES[index], march_cycles, high[index], unknown[index],",
        "                  march_cycles > 0 && high[index] == 0 && unknown[index] == 0 ? \"closed\" : \"open\");",
        "      end",
        "      $fclose(file);",
        "      $display(\"gates: %0d clock gates over %0d march cycles, %0d closed throughout\", GATES, march_cycles, closed);",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"monitors: {len(gates)} clock gates and {len(macros)} memories to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["registers", "gates"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bench", required=True, help="testbench module that holds the design as dut")
    args = parser.parse_args()
    cells = read_cells(args.netlist)
    scope = f"{args.bench}.dut"
    if args.kind == "registers":
        write_registers(cells, scope, args.bench, args.output)
    else:
        write_gates(cells, scope, args.bench, args.output)


if __name__ == "__main__":
    main()
