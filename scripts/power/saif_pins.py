#!/usr/bin/env python3
"""Pin activity of sse from the simulator's net activity"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    """A name as the layout database spells it, and as a SAIF identifier"""
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_saif(path, scope):
    """Header and the state durations of each net directly inside the scope"""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    header = {}
    nets = {}
    path_names = []
    position = 0

    def group():
        nonlocal position
        position += 1
        keyword = tokens[position]
        position += 1
        return keyword

    def skip():
        nonlocal position
        depth = 0
        while True:
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def body(level):
        nonlocal position
        while tokens[position] != ")":
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                position += 2
                path_names.append(unescape(tokens[position].strip('"')))
                position += 1
                body(level + 1)
                path_names.pop()
                position += 1
            elif keyword == "NET" and "/".join(path_names) == scope:
                position += 2
                while tokens[position] == "(":
                    position += 1
                    name = unescape(tokens[position])
                    position += 1
                    states = {}
                    while tokens[position] == "(":
                        states[tokens[position + 1]] = int(tokens[position + 2])
                        position += 4
                    position += 1
                    nets[name] = states
                position += 1
            elif level == 0 and keyword in ("TIMESCALE", "DURATION", "DIVIDER"):
                position += 2
                values = []
                while tokens[position] != ")":
                    values.append(tokens[position])
                    position += 1
                position += 1
                header[keyword] = values
            else:
                skip()

    if tokens[:2] != ["(", "SAIFILE"]:
        raise SystemExit(f"{path} is not a SAIF file")
    position = 2
    body(0)
    for keyword in ("TIMESCALE", "DURATION"):
        if keyword not in header:
            raise SystemExit(f"{path} has no {keyword}")
    if not nets:
        raise SystemExit(f"{path} has no nets in scope {scope}")
    return header, nets


def states_text(states):
    return " ".join(f"({key} {states.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="net activity written by the simulator")
    parser.add_argument("netlist", help="the simulated netlist")
    parser.add_argument("output", help="pin activity to write")
    parser.add_argument("--scope", default="sse_tb/dut", help="instance path of the design in the SAIF")
    parser.add_argument("--design", default="sse")
    args = parser.parse_args()

    header, nets = read_saif(args.saif, args.scope)
    ports, instances = netlist.read_netlist(args.netlist)
    print(f"saif_pins: {len(nets)} nets in {args.scope}, {len(instances)} instances in {args.netlist}")

    # Pair every connected pin with its net's activity
    missing = set()
    pin_count = 0
    lines = []
    for name, (cell, pins) in sorted(instances.items()):
        entries = []
        for pin, net in pins:
            if net in nets:
                entries.append(f"    ({escape(pin)} {states_text(nets[net])})")
                pin_count += 1
            else:
                missing.add(net)
        if entries:
            lines.append(f"  (INSTANCE {escape(name)}\n   (NET\n" + "\n".join(entries) + "\n   )\n  )")
    port_entries = [f"   ({escape(port)} {states_text(nets[port])})" for port in sorted(ports) if port in nets]
    missing.update(port for port in ports if port not in nets)
    print(f"saif_pins: {pin_count} cell pins and {len(port_entries)} of {len(ports)} ports take activity")
    if missing:
        examples = ", ".join(sorted(missing)[:5])
        raise SystemExit(f"saif_pins: {len(missing)} nets of the netlist have no activity, such as {examples}")

    with open(args.output, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        handle.write(f'(DESIGN "{args.design}")\n(PROGRAM_NAME "saif_pins.py")\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {' '.join(header['TIMESCALE'])})\n(DURATION {header['DURATION'][0]})\n")
        handle.write(f"(INSTANCE {args.design}\n  (NET\n" + "\n".join(port_entries) + "\n  )\n")
        handle.write("\n".join(lines))
        handle.write("\n)\n)\n")
    print(f"saif_pins: wrote {args.output}")


if __name__ == "__main__":
    main()
