#!/usr/bin/env python3
"""Table of the scan chains."""

import argparse
import csv
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Layout, Netlist, env_list, read_lef, read_lef_vias, read_scandef  # noqa: E402

FIELDS = ["chain", "scan_in", "scan_out", "length", "first_flop", "last_flop", "clock_domains",
          "domain_changes", "lockup_latches"]


def unescaped(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def rows(layout, netlist, chains):
    lockup = os.environ["SCAN_LOCKUP_CELL"]
    for chain in chains:
        flops = []
        latches = []
        domains = []
        for inst, _pin_in, _pin_out in chain["elements"]:
            if inst not in layout.components:
                raise SystemExit(f"scan_table: {inst} of {chain['name']} is not in the layout")
            if netlist.master(inst) == lockup:
                latches.append(unescaped(inst))
                continue
            flops.append(unescaped(inst))
            root = netlist.clock_root(netlist.net_of.get((inst, "CLK"))) or "unknown"
            if not domains or domains[-1] != root:
                domains.append(root)
        yield {"chain": chain["name"], "scan_in": chain["in"], "scan_out": chain["out"],
               "length": len(flops), "first_flop": flops[0], "last_flop": flops[-1],
               "clock_domains": " ".join(domains), "domain_changes": len(domains) - 1,
               "lockup_latches": " ".join(latches)}


def write_rst(path, table, design):
    heading = f"Scan chains of {design}"
    lines = [heading, "=" * len(heading), "",
             "Each chain shifts from its scan input to its scan output. The length counts scan flops,",
             "and a lockup latch sits at each change of clock tree along the chain.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    titles = ["Chain", "Scan in", "Scan out", "Length", "First flop", "Last flop", "Clock domains",
              "Lockup latches"]
    lines.append("   * - " + "\n     - ".join(titles))
    for row in table:
        cells = [row["chain"], row["scan_in"], row["scan_out"], str(row["length"]),
                 row["first_flop"], row["last_flop"], row["clock_domains"],
                 row["lockup_latches"] or "none"]
        lines.append("   * - " + "\n     - ".join(f"``{cell}``" if cell not in ("none",) and
                                                    not cell.isdigit() else cell for cell in cells))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("scandef")
    parser.add_argument("output", type=Path, help="folder for scan_chains.csv and scan_chains.rst")
    args = parser.parse_args()

    # Read the layout's connectivity
    lef = read_lef([os.environ["TECH_LEF"], os.environ["SC_LEF"]] + env_list("ADDITIONAL_LEFS"))
    print(f"scan_table: reading {args.def_file}")
    layout = Layout(args.def_file, lef, read_lef_vias(os.environ["TECH_LEF"]))
    netlist = Netlist(layout, lef)
    chains = read_scandef(args.scandef)
    if not chains:
        print(f"scan_table: no chain in {args.scandef}")
        return 1

    # Write the table
    table = list(rows(layout, netlist, chains))
    args.output.mkdir(parents=True, exist_ok=True)
    with open(args.output / "scan_chains.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(table)
    write_rst(args.output / "scan_chains.rst", table, os.environ["DESIGN_NAME"])
    for row in table:
        print(f"scan_table: {row['chain']} {row['scan_in']} to {row['scan_out']}, {row['length']} flops, "
              f"clocks {row['clock_domains']}, {len(row['lockup_latches'].split())} lockup latches")
    print(f"scan_table: wrote {args.output / 'scan_chains.csv'} and scan_chains.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
