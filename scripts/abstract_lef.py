#!/usr/bin/env python3
"""Abstract with its obstructions cut open at the pins."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def nm(text):
    return round(float(text) * 1000)


def layer_spacings(tech_lef):
    """Least spacing of each layer, from SPACING or the first entry of its SPACINGTABLE."""
    text = open(tech_lef).read()
    spacings = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        match = (re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M)
                 or re.search(r"^\s*WIDTH 0(?:\.0+)?\s+([\d.]+)", body, re.M))
        if match:
            spacings[name] = nm(match.group(1))
    return spacings


def pin_shapes(text):
    """Rectangles of every pin, by layer."""
    shapes = defaultdict(list)
    for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes[layer].append(db.Box(*(nm(w) for w in words[1:5])))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF as the layout tool wrote it")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.abstract).read()
    spacings = layer_spacings(args.tech_lef)

    # Find the obstructions
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        print(f"abstract_lef: no OBS in {args.abstract}")
        return 1
    blocked = {}
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            blocked[layer] = db.Region()
        elif words[:1] == ["RECT"] and layer:
            blocked[layer].insert(db.Box(*(nm(w) for w in words[1:5])))

    # Cut each pin out of its layer's obstruction, with the layer's spacing around it
    pins = pin_shapes(text)
    lines = ["  OBS"]
    for layer, region in blocked.items():
        cut = db.Region(pins.get(layer, []))
        if not cut.is_empty():
            if layer not in spacings:
                print(f"abstract_lef: no spacing for {layer} in {args.tech_lef}")
                return 1
            cut = cut.sized(spacings[layer])
        kept = (region.merged() - cut).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        lines.append(f"    LAYER {layer} ;")
        for polygon in kept.each():
            box = polygon.bbox()
            if polygon.is_box() is False and polygon.area() != box.area():
                print(f"abstract_lef: {layer} piece {polygon} is no rectangle")
                return 1
            lines.append(f"     RECT  {box.left / 1000:g} {box.bottom / 1000:g} "
                         f"{box.right / 1000:g} {box.top / 1000:g} ;")
        print(f"abstract_lef: {layer} obstruction cut at {len(pins.get(layer, []))} pin shapes, "
              f"{kept.count()} rectangles")
    lines.append("  END")
    output = text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():]
    with open(args.output, "w") as handle:
        handle.write(output)
    print(f"abstract_lef: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
