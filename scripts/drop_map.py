#!/usr/bin/env python3
"""Map of a rail's static drop from the solver's pin voltages, written as a PNG.

Each pixel is the worst drop among the cell supply pins in a square of the die; the colour runs
from dark blue (no drop) through green and yellow to red (the scale's top); squares without a pin are
light grey. The feed points of the rail, read from its .vsrc file, are drawn as magenta squares, and
the worst pin as a black cross. The map prints the worst pin and the worst drop in each tenth of the
die's width, which shows where the drop gathers.
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue, cyan, green, yellow, red."""
    stops = [(0.0, (20, 20, 120)), (0.25, (0, 150, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 30)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="the solver's voltage file: instance, terminal, layer, x, y, volts")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="the rail's source voltage")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("W", "H"))
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every drop (the load factor)")
    parser.add_argument("--top-mv", type=float, default=24.0, help="drop at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=10.0, help="um a square")
    parser.add_argument("--zoom", type=int, default=2, help="pixels a square, each way")
    parser.add_argument("--vsrc", help="feed points to draw")
    parser.add_argument("--skip", default="FILLER_", help="instances left out (no current)")
    args = parser.parse_args()

    width = int(args.die[0] / args.bin) + 1
    height = int(args.die[1] / args.bin) + 1
    worst = [None] * (width * height)
    tenths = [0.0] * 10
    top = (0.0, "", 0.0, 0.0)
    rows = 0
    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        next(reader)
        for fields in reader:
            if len(fields) != 6:
                print(f"drop_map: unreadable line {fields}")
                return 1
            inst, term, layer, x, y, volts = fields
            if args.skip and inst.startswith(args.skip):
                continue
            x, y = float(x), float(y)
            drop = abs(args.supply - float(volts)) * args.scale * 1e3
            index = int(y / args.bin) * width + int(x / args.bin)
            if not 0 <= index < len(worst):
                print(f"drop_map: pin {inst}/{term} at ({x}, {y}) lies outside the die")
                return 1
            worst[index] = drop if worst[index] is None else max(worst[index], drop)
            tenth = min(int(10 * x / args.die[0]), 9)
            tenths[tenth] = max(tenths[tenth], drop)
            if drop > top[0]:
                top = (drop, f"{inst}/{term} at ({x:.1f}, {y:.1f}) um", x, y)
            rows += 1
    if rows == 0:
        print(f"drop_map: no pin voltages in {args.voltages}")
        return 1

    pixels = []
    for row in range(height - 1, -1, -1):
        for column in range(width):
            value = worst[row * width + column]
            pixels.append((225, 225, 225) if value is None else colour(value / args.top_mv))

    def mark(x, y, half, rgb, cross=False):
        cx, cy = int(x / args.bin), height - 1 - int(y / args.bin)
        for py in range(cy - half, cy + half + 1):
            for px in range(cx - half, cx + half + 1):
                if cross and px != cx and py != cy:
                    continue
                if 0 <= px < width and 0 <= py < height:
                    pixels[py * width + px] = rgb

    feeds = 0
    if args.vsrc:
        with open(args.vsrc) as handle:
            for line in handle:
                parts = [p.strip() for p in line.split(",")]
                if len(parts) < 3:
                    continue
                x, y, size = (float(p) for p in parts[:3])
                mark(x, y, max(1, round(size / args.bin / 2)), (230, 0, 230))
                feeds += 1
    mark(top[2], top[3], 3, (0, 0, 0), cross=True)
    zoomed = []
    for row in range(height):
        line = [rgb for rgb in pixels[row * width:(row + 1) * width] for _ in range(args.zoom)]
        zoomed += line * args.zoom
    pixels, width, height = zoomed, width * args.zoom, height * args.zoom
    write_png(args.png, pixels, width, height)
    print(f"drop_map: {rows} pins, worst {top[0]:.2f} mV at {top[1]}; scale top {args.top_mv} mV, "
          f"{feeds} feed points, {width} x {height} pixels, {args.bin:g} um squares")
    print("drop_map: worst drop by tenth of the width, west to east (mV): "
          + " ".join(f"{value:.1f}" for value in tenths))
    print(f"drop_map: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
