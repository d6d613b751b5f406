#!/usr/bin/env python3
"""Group the failing endpoints that endpoints.sh wrote, by unit and by cause.

Each endpoint's worst path is put in the first cause whose rule matches it:
  macro read access    the path starts at a memory's clock pin (read data out of a macro)
  macro input          the path ends at a memory's pin (address, data, enables into a macro)
  programmed constant  the path starts at a programmed APB register (u_apb, not the read hold)
  APB read             the path ends in the APB slave's read data or the read hold registers
  MBIST compare        the path starts or ends in the MBIST sequencer or a collar
  the loop             both ends are in the weighting loop (u_loop)
  capture bus          either end is a capture-bus port or stage
  port                 either end is another port
  register to register the rest, by the unit of its endpoint
The unit is the endpoint's first level of hierarchy (u_name), or 'port' for an output port.
Prints a table a check (setup, hold): count, worst and total negative slack, a cause and a unit.
"""
import argparse
import collections
import csv
import glob
import os
import re
import sys

PROGRAMMED = re.compile(r"^u_apb\.(?!rdata_hold|error_hold|hold_|u_|request|ack)")


def unit(name):
    if "/" not in name and "." not in name:
        return "port"
    head = re.split(r"[./]", name, 1)[0]
    head = re.sub(r"\\", "", head)
    if head.startswith("u_collar_"):
        return "u_collar_*"
    if re.match(r"u_(in_ram|taper_ram|fft_dl|eig_ram|avg_ram|thr_ram)", head):
        return "memory wrappers"
    return head


def is_port(name):
    return "/" not in name and not re.search(r"[./]", name.split("[")[0])


def is_macro_pin(name):
    return re.search(r"u_macro/", name) is not None


def cause(start, end):
    if is_macro_pin(start):
        return "macro read access"
    if is_macro_pin(end):
        return "macro input"
    if re.match(r"^u_cap_stage|^cap_", start) or re.match(r"^u_cap_stage|^cap_", end):
        return "capture bus"
    if is_port(start) or is_port(end):
        return "port"
    if PROGRAMMED.match(start):
        return "programmed constant"
    if re.match(r"^u_apb\.(rdata_hold|error_hold)", end) or re.match(r"^u_apb\.rdata", end):
        return "APB read"
    if re.match(r"^u_(mbist|collar_)", start) or re.match(r"^u_(mbist|collar_)", end):
        return "MBIST compare"
    if start.startswith("u_loop.") and end.startswith("u_loop."):
        return "the loop"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="endpoints.sh's output folder")
    parser.add_argument("--worst", type=int, default=3, help="worst paths listed a group")
    args = parser.parse_args()
    files = sorted(glob.glob(os.path.join(args.folder, "*_*.tsv")))
    if not files:
        sys.exit(f"classify: no endpoint tables in {args.folder}")
    logs = sorted(glob.glob(os.path.join(args.folder, "*.log")))
    for log in logs:
        text = open(log).read()
        if "endpoints:" not in text:
            sys.exit(f"classify: {log} has no endpoint count; the session did not finish")
    rows = []
    for name in files:
        with open(name) as handle:
            rows.extend(csv.DictReader(handle, delimiter="\t"))
    # An endpoint counts once a check: its worst slack over the modes
    worst = {}
    failing_modes = collections.defaultdict(set)
    for row in rows:
        key = ("setup" if row["check"] == "max" else "hold", row["endpoint"])
        slack = float(row["slack"])
        failing_modes[key].add(row["mode"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row)
    for check in ("setup", "hold"):
        items = [(s, r) for (c, _), (s, r) in worst.items() if c == check]
        print(f"{check}: {len(items)} failing endpoints over all modes, "
              f"worst {min((s for s, _ in items), default=0):+.3f} ns, "
              f"total {sum(s for s, _ in items):+.3f} ns")
        groups = collections.defaultdict(list)
        for slack, row in items:
            groups[(cause(row["startpoint"], row["endpoint"]), unit(row["endpoint"]))].append((slack, row))
        print(f"  {'cause':<22} {'endpoint unit':<18} {'count':>6} {'worst':>8} {'total':>9}  modes")
        for (why, where), members in sorted(groups.items(), key=lambda item: min(s for s, _ in item[1])):
            modes = sorted(set().union(*(failing_modes[(check, r["endpoint"])] for _, r in members)))
            print(f"  {why:<22} {where:<18} {len(members):>6} {min(s for s, _ in members):>+8.3f} "
                  f"{sum(s for s, _ in members):>+9.3f}  {','.join(modes)}")
            for slack, row in sorted(members, key=lambda m: m[0])[:args.worst]:
                print(f"      {slack:+.3f} {row['mode']:<7} {row['startpoint']} -> {row['endpoint']}")
        # By mode, each endpoint in each mode
        by_mode = collections.Counter(r["mode"] for r in rows if (r["check"] == "max") == (check == "setup"))
        print("  by mode: " + ", ".join(f"{m} {n}" for m, n in sorted(by_mode.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
