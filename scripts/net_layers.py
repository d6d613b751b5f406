#!/usr/bin/env python3
"""Wire lengths and vias of named nets by layer, in two DEF files."""

import argparse
import re
import sys


def routes(path, names):
    """Per net: wire length (um) by layer and via count by via name."""
    wanted = set(names)
    found = {}
    units = 1000.0
    with open(path) as handle:
        in_nets = False
        current = None
        text = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    text = []
                if current in wanted:
                    text.append(line)
                    if line.rstrip().endswith(";"):
                        found[current] = parse("".join(text), units)
                        current = None
    return found


def parse(text, units):
    lengths = {}
    vias = {}
    for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                points.append((x, y))
                index += 4 if tokens[index + 3] == ")" else 5
            elif tokens[index] in ("+", ";"):
                break
            elif tokens[index] in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                break
            else:
                vias[tokens[index]] = vias.get(tokens[index], 0) + 1
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))
            lengths[layer] = lengths.get(layer, 0.0) + length / units
            x1, y1 = x2, y2
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    before = routes(args.before, args.nets)
    after = routes(args.after, args.nets)
    totals = {}
    for name in args.nets:
        row = []
        for label, table in (("before", before), ("after", after)):
            lengths, vias = table.get(name, ({}, {}))
            row.append(f"{label} " + " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
                       + (" vias " + " ".join(f"{via}:{count}" for via, count in sorted(vias.items())) if vias else ""))
            for layer, length in lengths.items():
                key = (label, layer)
                totals[key] = totals.get(key, 0.0) + length
            for via, count in vias.items():
                key = (label, via)
                totals[key] = totals.get(key, 0) + count
        if name not in before and name not in after:
            print(f"net_layers: {name} is in neither DEF")
            return 1
        print(f"{name}: " + " | ".join(row))
    for layer in sorted({key[1] for key in totals}):
        print(f"total {layer}: before {totals.get(('before', layer), 0):.1f} after {totals.get(('after', layer), 0):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
