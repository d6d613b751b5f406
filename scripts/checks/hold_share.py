#!/usr/bin/env python3
"""Hold buffer share of the cell area."""

import argparse
import fnmatch
import sys
from collections import Counter

from defread import Layout, ReadError, read_lef

# Classes that count as no cell: fill, decap and taps
NOT_CELLS = ("CORE SPACER", "CORE WELLTAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--names", default="hold[0-9]*",
                        help="instance names that the timing repair gives its hold buffers")
    parser.add_argument("--delay-cells", default="sg13g2_dlygate*")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share in percent, exclusive")
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    try:
        layout = Layout(args.def_file, read_lef(args.lef))
    except ReadError as error:
        print(f"hold_share: cannot run: {error}")
        return 2

    # Sum the cells and the hold buffers
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = Counter()
    for name, component in layout.components.items():
        cell = layout.cells[component["master"]]
        if cell["class"].startswith("BLOCK") or cell["class"] in NOT_CELLS:
            continue
        width, height = cell["size"]
        cell_area += width * height
        if fnmatch.fnmatchcase(component["master"], args.delay_cells) \
                or fnmatch.fnmatchcase(name, args.names):
            hold_area += width * height
            hold_cells[component["master"]] += 1
    if cell_area == 0.0:
        print("hold_share: cannot run: no standard cells in the layout")
        return 2

    # Report the share
    share = 100.0 * hold_area / cell_area
    count = sum(hold_cells.values())
    print(f"Cells {cell_area:.0f} um2, without macros, fill and taps")
    print(f"Hold buffers {count} ({args.delay_cells} cells and instances named {args.names}), "
          f"{hold_area:.0f} um2")
    for master, number in sorted(hold_cells.items()):
        print(f"  {master:24s} {number:6d}")
    if count == 0:
        print("  none yet: hold is repaired once the clock trees stand")
    passed = share < args.limit
    print(f"hold_share: {share:.2f}% of the cell area, limit under {args.limit:.0f}%: "
          f"{'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
