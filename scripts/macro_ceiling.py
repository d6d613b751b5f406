#!/usr/bin/env python3
"""Shortest clk period at which a macro's read data reaches a register beside it, from Liberty.

For each memory, the clock-to-output time of its read data (the worst data pin, rise or fall) at
the given clock slew and load, from the slow corner's Liberty; then the register's setup time on
its D pin for that data's output slew; then

    period = access * (1 + ocv) + setup + uncertainty

with the late derate on the macro's access and no clock term, because a register beside the macro
hangs on the same leaf of the clock tree and common-path pessimism removal takes the clock's derate
back. A wire or gate between the two comes on top. Prints a row a macro, and the block's ceiling,
the largest of them.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_distance import block_after, cell_text, lookup, numbers, table  # noqa: E402


def read_groups(cell, pin_prefix, related):
    """Timing groups of the pins or buses named pin_prefix, related to the given clock pin."""
    groups = []
    for match in re.finditer(r"\b(?:bus|pin)\s*\(\s*\"?(%s)\b[^)]*\)" % re.escape(pin_prefix), cell):
        body = block_after(cell, match.start())
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            group = block_after(body, timing.start())
            if re.search(r"related_pin\s*:\s*\"?%s\"?" % related, group) and "cell_rise" in group:
                groups.append(group)
    return groups


def one_axis(group, kind, value):
    """A table with one axis (the output slew against load)."""
    match = re.search(r"\b%s\s*\(" % kind, group)
    body = block_after(group, match.start())
    axis = numbers(re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body).group(1))
    values = numbers(re.search(r"values\s*\(\s*\"([^\"]+)\"", body).group(1))
    if len(axis) != len(values):
        raise ValueError(f"{kind}: {len(axis)} points on the axis, {len(values)} values")
    return lookup((axis, [0.0, 1.0], [[v, v] for v in values]), value, 0.0)


def setup_time(cell, pin, data_slew, clock_slew):
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % pin, cell)
    body = block_after(cell, match.start())
    worst = None
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        group = block_after(body, timing.start())
        if not re.search(r"timing_type\s*:\s*\"?setup_rising", group):
            continue
        for kind in ("rise_constraint", "fall_constraint"):
            if kind in group:
                value = lookup(table(group, kind), data_slew, clock_slew)
                worst = value if worst is None else max(worst, value)
    if worst is None:
        raise ValueError(f"no setup_rising table on pin {pin}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cells", required=True, help="standard cells' slow Liberty")
    parser.add_argument("--macro", nargs="+", required=True, help="macros' slow Liberty files")
    parser.add_argument("--register", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--clock-slew", type=float, default=0.12, help="ns, at the macro's and register's clock pins")
    parser.add_argument("--load", type=float, default=0.005, help="pF on a read data pin")
    parser.add_argument("--ocv", type=float, default=0.05)
    parser.add_argument("--uncertainty", type=float, default=0.22)
    parser.add_argument("--period", type=float, default=None, help="ns, to print the time left for wire")
    args = parser.parse_args()

    with open(args.cells) as handle:
        register = cell_text(handle.read(), args.register)
    ceiling = 0.0
    print(f"{'macro':<34} {'port':<6} {'access':>7} {'slew':>6} {'setup':>6} {'period':>7}"
          + (f" {'left':>6}" if args.period else ""))
    for path in args.macro:
        with open(path) as handle:
            liberty = handle.read()
        name = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", liberty).group(1)
        cell = cell_text(liberty, name)
        for port in ("A", "B"):
            groups = read_groups(cell, f"{port}_DOUT", f"{port}_CLK")
            if not groups:
                continue
            access = 0.0
            slew = 0.0
            for group in groups:
                for edge in ("rise", "fall"):
                    access = max(access, lookup(table(group, f"cell_{edge}"), args.clock_slew, args.load))
                    slew = max(slew, one_axis(group, f"{edge}_transition", args.load))
            setup = setup_time(register, "D", slew, args.clock_slew)
            period = access * (1.0 + args.ocv) + setup + args.uncertainty
            ceiling = max(ceiling, period)
            row = f"{name:<34} {port + '_DOUT':<6} {access:>7.3f} {slew:>6.3f} {setup:>6.3f} {period:>7.3f}"
            if args.period:
                row += f" {args.period - period:>+6.3f}"
            print(row)
    print(f"ceiling: {ceiling:.3f} ns ({1000.0 / ceiling:.1f} MHz) with the register beside the macro "
          f"and no wire or gate between")
    return 0


if __name__ == "__main__":
    sys.exit(main())
