#!/usr/bin/env python3
"""Scan chain tables for the netlist testbenches."""

import argparse
import re
import sys

CHAIN_COUNT = 8
SCAN_PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def read_scandef(path):
    """Chains in order, each with its ports and elements as (name, kind)."""
    chains = []
    chain = None
    with open(path) as scandef:
        for line in scandef:
            words = line.split()
            if not words:
                continue
            if words[0] == "-" and len(words) == 2:
                chain = {"name": words[1], "start": None, "stop": None, "elements": []}
                chains.append(chain)
            elif chain is None:
                continue
            elif words[:3] == ["+", "START", "PIN"]:
                chain["start"] = words[3]
            elif words[:3] == ["+", "STOP", "PIN"]:
                chain["stop"] = words[3]
                chain = None
            elif len(words) >= 7 and words[1] == "(" and words[2] == "IN":
                name = words[0].replace("\\", "")
                kind = "lockup" if words[3] == "D" else "flop"
                chain["elements"].append((name, kind))
    return chains


def read_unreset(netlist, names):
    """Those of the given flops whose RESET_B is held high by a tie cell."""
    text = open(netlist).read()
    drivers = {}
    pins_of = {}
    for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        pins_of[name.lstrip("\\")] = pins
        for pin in ("X", "Y", "L_HI", "L_LO"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)

    # Follow buffers and inverters back to a tie cell
    def constant(net):
        inverted = False
        for _ in range(64):
            if net not in drivers:
                return None
            cell, pins = drivers[net]
            if cell.startswith("sg13g2_tiehi"):
                return not inverted
            if cell.startswith("sg13g2_tielo"):
                return inverted
            if cell.startswith("sg13g2_buf_"):
                net = pins["A"]
            elif cell.startswith("sg13g2_inv_"):
                net = pins["A"]
                inverted = not inverted
            else:
                return None
        return None

    unreset = set()
    for name in names:
        if name not in pins_of:
            sys.exit(f"scan_chains: {name} is not in {netlist}")
        reset = pins_of[name].get("RESET_B")
        if reset is None or constant(reset) is True:
            unreset.add(name)
    return unreset


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scandef")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    chains = read_scandef(args.scandef)
    if len(chains) != CHAIN_COUNT:
        sys.exit(f"scan_chains: {len(chains)} chains in {args.scandef}, expected {CHAIN_COUNT}")

    # Order chains by their port index
    by_port = [None] * CHAIN_COUNT
    for chain in chains:
        start = SCAN_PORT.match(chain["start"] or "")
        stop = SCAN_PORT.match(chain["stop"] or "")
        if not start or not stop or start.group(1) != "scan_in" or stop.group(1) != "scan_out":
            sys.exit(f"scan_chains: {chain['name']} has ports {chain['start']} and {chain['stop']}")
        if start.group(2) != stop.group(2):
            sys.exit(f"scan_chains: {chain['name']} runs from {chain['start']} to {chain['stop']}")
        index = int(start.group(2))
        if index >= CHAIN_COUNT or by_port[index] is not None:
            sys.exit(f"scan_chains: scan_in[{index}] starts more than one chain")
        if not chain["elements"] or chain["elements"][-1][1] != "flop":
            sys.exit(f"scan_chains: {chain['name']} does not end on a flop")
        by_port[index] = chain

    # Find chain ends without a reset
    ends = [chain["elements"][-1][0] for chain in by_port]
    unreset = read_unreset(args.netlist, ends)
    unreset_mask = sum(1 << index for index, name in enumerate(ends) if name in unreset)

    flops = [sum(kind == "flop" for _, kind in chain["elements"]) for chain in by_port]
    lockups = [sum(kind == "lockup" for _, kind in chain["elements"]) for chain in by_port]
    for index, chain in enumerate(by_port):
        print(f"scan_chains: chain {index} ({chain['name']}): {flops[index]} flops, "
              f"{lockups[index]} lockup latches, ends on {ends[index]}"
              + (" (no reset)" if ends[index] in unreset else ""))

    # Write the sizes
    with open(f"{args.out_dir}/scan_chains.svh", "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        out.write(f"localparam int MAX_FLOPS = {max(flops)};\n")
        out.write("localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{"
                  + ", ".join(map(str, flops)) + "};\n")
        out.write("localparam int CHAIN_LOCKUPS [CHAIN_COUNT] = '{"
                  + ", ".join(map(str, lockups)) + "};\n")
        out.write(f"localparam logic [CHAIN_COUNT-1:0] UNRESET_CHAIN_END = {CHAIN_COUNT}'h"
                  f"{unreset_mask:02x};\n")

    # Write one probe a chain element, position counted from scan_in
    with open(f"{args.out_dir}/scan_probes.svh", "w") as out:
        for index, chain in enumerate(by_port):
            position = 0
            for name, kind in chain["elements"]:
                if kind == "flop":
                    position += 1
                    out.write(f"probe_flop({index}, {position}, dut.{escaped(name)}.Q);\n")
                else:
                    out.write(f"probe_lockup({index}, {position}, dut.{escaped(name)}.Q);\n")


if __name__ == "__main__":
    main()
