"""Flat netlist of sse for the power scripts"""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;", re.M)
LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")

# Units whose cells and registers are counted together
UNIT_GROUPS = {"u_collar": "u_mbist", "u_cap_stage": "u_cap_stage", "u_rst_sync": "top", "u_in_ram": "memories",
               "u_taper_ram": "memories", "u_fft_dl": "memories", "u_eig_ram": "memories", "u_avg_ram": "memories",
               "u_thr_ram": "memories"}


def plain(name):
    """A Verilog name without its escape"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unit_of(instance):
    """Unit that a named cell belongs to, or None for a cell of the top level"""
    if "." not in instance or not instance.startswith("u_"):
        return None
    unit = instance.split(".", 1)[0]
    for prefix, group in UNIT_GROUPS.items():
        if unit.startswith(prefix):
            return group
    return unit


def is_flop(cell):
    """Whether a cell is an edge-triggered register of the kit"""
    return re.match(r"sg13g2_s?df", cell) is not None


def read_netlist(path):
    """Ports, and each instance's cell and pin-to-net pairs, with bus pins split into bits"""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        name = plain(name)
        if msb:
            step = -1 if int(msb) >= int(lsb) else 1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            elif net:
                pins.append((pin, plain(net)))
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise SystemExit(f"no cell instances in {path}")
    return ports, instances


def read_directions(liberty_files):
    """Direction of every pin and bus of every cell in the Liberty files"""
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = name
                        directions.setdefault(cell, {})
                        pin = None
                    else:
                        pin = name
                    continue
                direction = LIBERTY_DIRECTION.match(line)
                if direction and cell and pin:
                    directions[cell].setdefault(pin, direction.group(1))
    return directions


def is_output(directions, cell, pin):
    """Whether a cell's pin, or the bus that a bit belongs to, drives its net"""
    pins = directions.get(cell)
    if pins is None:
        raise SystemExit(f"cell {cell} is in no Liberty file")
    direction = pins.get(pin) or pins.get(pin.split("[", 1)[0])
    if direction is None:
        raise SystemExit(f"cell {cell} has no pin {pin} in its Liberty file")
    return direction == "output"
