#!/usr/bin/env python3
"""Functional constraints for the timing views."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^source \[file join \$sdc_dir (\S+)\]\s*$", re.M)
DRIVER = re.compile(r"^(set_driving_cell .*)\[all_inputs\]\s*$", re.M)


def inline(path):
    text = path.read_text()
    return SOURCE.sub(lambda match: f"# {match.group(1)}\n" + inline(path.parent / match.group(1)), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path, help="mode file, such as constraints/func.sdc")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    # Take the shared files into one
    text = inline(args.sdc)

    # Drive the inputs but not the clock ports
    text, count = DRIVER.subn(r"\1[all_inputs -no_clocks]", text)
    if count != 1:
        print(f"model_sdc: {count} set_driving_cell lines on all_inputs in {args.sdc}, expected 1")
        return 1
    others = [line for line in text.splitlines()
              if line.startswith("set_driving_cell") and "-no_clocks" not in line]
    if others:
        print(f"model_sdc: a driving cell that may reach a clock port: {others[0]}")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"model_sdc: wrote {args.output} from {args.sdc}, clock ports undriven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
