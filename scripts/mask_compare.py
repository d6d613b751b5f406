#!/usr/bin/env python3
"""Mask comparison of two layout streams."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Process stack from the substrate up: front-end layers first, then metals and vias in order
STACK = ["NWell", "PWell", "nBuLay", "ThickGateOx", "Activ", "GatPoly", "pSD", "nSD", "SalBlock",
         "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METAL = set(STACK[STACK.index("Metal1"):])


def layer_names(lyp):
    """Names by (layer, datatype), from the kit's layer properties."""
    text = open(lyp).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="stream of the committed masks")
    parser.add_argument("new", help="stream of the change")
    parser.add_argument("--lyp", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--top", default="sse")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Read both streams and the layer names
    names = layer_names(args.lyp)
    if not names:
        print(f"mask compare: no layer names in {args.lyp}")
        return 2
    layouts = []
    for path in (args.base, args.new):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            print(f"mask compare: {path} has no cell {args.top}")
            return 2
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        print(f"mask compare: database units differ, {layouts[0].dbu} and {layouts[1].dbu}")
        return 1

    # XOR each layer over the whole hierarchy
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = set()
    for layout in layouts:
        keys |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    unnamed = sorted(key for key in keys if key not in names)
    for key in unnamed:
        print(f"mask compare: layer {key[0]}/{key[1]} has no name in {args.lyp}")
    if unnamed:
        return 2

    def stack_order(key):
        base = names[key].split(".")[0]
        return (STACK.index(base) if base in STACK else len(STACK), names[key])

    rows = []
    for key in sorted(keys, key=stack_order):
        start = time.time()
        regions = []
        texts = []
        for layout in layouts:
            top = layout.cell(args.top)
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
                texts.append([])
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            texts.append(sorted(str(text) for text in db.Texts(top.begin_shapes_rec(index))))
        xor = (regions[0] ^ regions[1]).merged()
        changed = xor.count()
        label_change = texts[0] != texts[1]
        area = xor.area() * layouts[0].dbu ** 2
        rows.append((key, names[key], regions[0].count(), regions[1].count(), changed, area, label_change))
        print(f"mask compare: {names[key]:24s} {key[0]:3d}/{key[1]:<3d} shapes {regions[0].count():9d} "
              f"{regions[1].count():9d}  XOR {changed:6d} ({area:.3f} um2)"
              f"{'  labels differ' if label_change else ''}  {time.time() - start:.1f} s")

    # Judge: only metal and via layers may change
    changed = [row for row in rows if row[4] or row[6]]
    front = [row for row in changed if row[1].split(".")[0] not in METAL]
    masks = sorted({row[1].split(".")[0] for row in changed}, key=lambda name: STACK.index(name)
                   if name in STACK else len(STACK))
    print(f"mask compare: {len(rows)} layers compared, {len(changed)} differ")
    print(f"mask compare: changed masks ({len(masks)}): {', '.join(masks) if masks else 'none'}")
    if masks:
        print(f"mask compare: lowest changed layer {masks[0]}")
    for row in front:
        print(f"mask compare: FAIL, {row[1]} ({row[0][0]}/{row[0][1]}) is not a metal or via layer")
    if front:
        return 1
    print("mask compare: PASS, only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
