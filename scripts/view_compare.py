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


def lef_parts(text):
    """Outline statements, pins in order (name, direction, use, port shapes) and obstructions of a
    block's abstract. Antenna figures are left out of the pins: they follow the routing inside."""
    outline, pins, obstructions = [], [], []
    lines = [line.strip() for line in text.splitlines()]
    index, in_macro = 0, False
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if not words:
            index += 1
            continue
        if words[0] == "MACRO":
            in_macro = True
            outline.append(line)
        elif in_macro and words[0] == "PIN":
            name, body = words[1], []
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                inner = lines[index]
                if inner and not inner.startswith("ANTENNA"):
                    body.append(inner)
                index += 1
            pins.append((name, tuple(body)))
        elif in_macro and words[0] == "OBS":
            index += 1
            while index < len(lines) and lines[index] != "END":
                obstructions.append(lines[index])
                index += 1
        elif in_macro and words[0] == "END":
            in_macro = False
        elif in_macro:
            outline.append(line)
        index += 1
    return outline, pins, obstructions


def compare_lef(first, second):
    """Verdicts on the outline, the pins and the obstructions; the first two must be equal."""
    outline_a, pins_a, obs_a = lef_parts(first)
    outline_b, pins_b, obs_b = lef_parts(second)
    verdicts, equal = [], True
    if not outline_a or not pins_a:
        return [f"outline or pins not found ({len(outline_a)} outline lines, {len(pins_a)} pins)"], False
    size = next((line for line in outline_a if line.startswith("SIZE")), "no SIZE")
    if outline_a == outline_b:
        verdicts.append(f"outline equal ({len(outline_a)} statements, {size.rstrip(' ;')})")
    else:
        equal = False
        changed = [line for line in difflib.unified_diff(outline_a, outline_b, n=0, lineterm="")
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        verdicts.append(f"outline DIFFERS: {'; '.join(changed[:4])}")
    names_a, names_b = [name for name, _ in pins_a], [name for name, _ in pins_b]
    if names_a != names_b:
        equal = False
        if set(names_a) != set(names_b):
            verdicts.append(f"pins DIFFER in name: {sorted(set(names_a) ^ set(names_b))[:5]}")
        else:
            first_moved = next(a for a, b in zip(names_a, names_b) if a != b)
            verdicts.append(f"pin order DIFFERS, first at {first_moved}")
    else:
        shapes_b = dict(pins_b)
        moved = [name for name, body in pins_a if shapes_b[name] != body]
        if moved:
            equal = False
            verdicts.append(f"pins DIFFER in direction, use or shape: {len(moved)} of {len(names_a)},"
                            f" first {moved[:5]}")
        else:
            verdicts.append(f"pins equal ({len(names_a)} in the same order, direction, use, layers"
                            " and shapes; antenna figures not compared)")
    verdicts.append("obstructions equal" if obs_a == obs_b else
                    f"obstructions differ ({len(obs_a)} and {len(obs_b)} statements)")
    return verdicts, equal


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
    parser.add_argument("--same-outline-pins", action="store_true",
                        help="fail unless each abstract's outline and pins are equal in both sets")
    args = parser.parse_args()
    status = 0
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
            if name.suffix == ".lef":
                parts, equal = compare_lef(text_a, text_b)
                for part in parts:
                    print(f"view compare: {str(name):28s} {part}")
                if args.same_outline_pins and not equal:
                    status = 1
                verdict = f"differs in {sum(1 for line in difflib.unified_diff(text_a.splitlines(), text_b.splitlines(), n=0) if line[:1] in '+-' and line[:3] not in ('+++', '---'))} lines"
            elif name.suffix == ".lib":
                verdict = compare_liberty(text_a, text_b)
            elif name.suffix in (".sdc", ".spef"):
                verdict = compare_numbers(text_a, text_b)
            else:
                lines = sum(1 for line in difflib.unified_diff(text_a.splitlines(), text_b.splitlines(), n=0)
                            if line[:1] in "+-" and line[:3] not in ("+++", "---"))
                verdict = f"differs in {lines} lines"
        print(f"view compare: {str(name):28s} {verdict}")
    if args.same_outline_pins:
        lefs = [name for name in names_a & names_b if name.suffix == ".lef"]
        if not lefs:
            print("view compare: FAIL, no abstract in both sets")
            status = 1
        else:
            print(f"view compare: {'PASS' if status == 0 else 'FAIL'}, outline and pins"
                  f" {'equal' if status == 0 else 'differ'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
