#!/usr/bin/env python3
"""Comparison of two sets of hand-off views, file by file."""

import argparse
import difflib
import pathlib
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:[eE]-?\d+)?")


def pin_numbers(text):
    """Numbers of each pin group of a Liberty file."""
    pins = {}
    for block in re.split(r"\n\s*pin\(", text)[1:]:
        name = block.split(")")[0].strip('"')
        pins[name] = [float(value) for value in NUMBER.findall(block)]
    return pins


def compare_liberty(first, second):
    pins_a, pins_b = pin_numbers(first), pin_numbers(second)
    if set(pins_a) != set(pins_b):
        return f"pins differ: {sorted(set(pins_a) ^ set(pins_b))[:5]}"
    changed = []
    for name in pins_a:
        if len(pins_a[name]) != len(pins_b[name]):
            changed.append((float("inf"), name))
            continue
        largest = max((abs(x - y) for x, y in zip(pins_a[name], pins_b[name])), default=0.0)
        if largest > 0:
            changed.append((largest, name))
    changed.sort(reverse=True)
    if not changed:
        return "same pins, same numbers"
    worst = ", ".join(f"{name} {value:.4f}" for value, name in changed[:3])
    return f"same {len(pins_a)} pins; numbers differ on {len(changed)} pins, largest: {worst}"


def compare_numbers(first, second):
    numbers_a = [float(value) for value in NUMBER.findall(first)]
    numbers_b = [float(value) for value in NUMBER.findall(second)]
    skeleton_a, skeleton_b = NUMBER.sub("#", first), NUMBER.sub("#", second)
    if skeleton_a != skeleton_b or len(numbers_a) != len(numbers_b):
        lines = sum(1 for line in difflib.unified_diff(first.splitlines(), second.splitlines(), n=0)
                    if line[:1] in "+-" and line[:3] not in ("+++", "---"))
        return f"text differs beyond its numbers ({lines} lines)"
    largest = max((abs(x - y) for x, y in zip(numbers_a, numbers_b)), default=0.0)
    count = sum(1 for x, y in zip(numbers_a, numbers_b) if x != y)
    return f"only numbers differ: {count} of {len(numbers_a)}, by at most {largest:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=pathlib.Path)
    parser.add_argument("second", type=pathlib.Path)
    args = parser.parse_args()
    names_a = {path.relative_to(args.first) for path in args.first.rglob("*")
               if path.is_file() and "work" not in path.relative_to(args.first).parts}
    names_b = {path.relative_to(args.second) for path in args.second.rglob("*")
               if path.is_file() and "work" not in path.relative_to(args.second).parts}
    if not names_a:
        print(f"view compare: no views in {args.first}")
        return 2
    for name in sorted(names_a ^ names_b):
        print(f"view compare: {name} in one set only")
    for name in sorted(names_a & names_b):
        if name.name == "inputs.sha256":
            continue
        data_a, data_b = (args.first / name).read_bytes(), (args.second / name).read_bytes()
        if data_a == data_b:
            verdict = "identical"
        elif name.suffix in (".gds",):
            verdict = "differs (compare streams with scripts/mask_compare.py)"
        else:
            text_a, text_b = data_a.decode(errors="replace"), data_b.decode(errors="replace")
            if name.suffix == ".lib":
                verdict = compare_liberty(text_a, text_b)
            elif name.suffix in (".sdc", ".spef"):
                verdict = compare_numbers(text_a, text_b)
            else:
                lines = sum(1 for line in difflib.unified_diff(text_a.splitlines(), text_b.splitlines(), n=0)
                            if line[:1] in "+-" and line[:3] not in ("+++", "---"))
                verdict = f"differs in {lines} lines"
        print(f"view compare: {str(name):28s} {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
