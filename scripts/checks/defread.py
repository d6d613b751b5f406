"""DEF and LEF reading for the layout checks."""

import re


class ReadError(Exception):
    pass


def read_lef(paths):
    """Kind, class, size and pin directions of each cell and site."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    cells[name] = {"kind": words[0], "class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, cell in cells.items():
        if cell["size"] is None:
            raise ReadError(f"cell {name} has no size in the LEF")
    return cells


def unescape(name):
    return name.replace("\\", "")


def statements(path):
    """Each DEF statement as (section, words), with section None outside a section."""
    sections = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "VIAS",
                "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS")
    section = None
    words = []
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            head = stripped.split()[0]
            if section is None:
                yield None, stripped.rstrip(";").split()
                if head in sections:
                    section = head
                continue
            if head == "END" and stripped.split()[1:2] == [section]:
                if words:
                    raise ReadError(f"{path}:{number}: statement left open at the end of {section}")
                section = None
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield section, words[:-1] if words[-1] == ";" else words
                words = []
    if section is not None:
        raise ReadError(f"{path}: section {section} never ends")


class Layout:
    """Components, pins, nets, rows and regions of a DEF."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.declared = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.routed = False
        for section, words in statements(path):
            if section is None:
                self.header(words)
            elif section in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"):
                if words[0] != "-":
                    raise ReadError(f"{path}: unreadable statement in {section}: {' '.join(words[:6])}")
                getattr(self, "read_" + section.lower())(words)
        for section, count in self.declared.items():
            found = len(getattr(self, section.lower()))
            if found != count:
                raise ReadError(f"{path}: {section} declares {count} items and holds {found}")

    def header(self, words):
        if words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"):
            self.declared[words[0]] = int(words[1])
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            self.die = [n / self.units for n in numbers[:4]]
        elif words[0] == "ROW":
            site = self.cells.get(words[2])
            if site is None or site["kind"] != "SITE":
                raise ReadError(f"{self.path}: row {words[1]} on unknown site {words[2]}")
            x, y = int(words[3]) / self.units, int(words[4]) / self.units
            count, step = int(words[7]), int(words[11]) / self.units
            self.rows.append((x, y, x + count * step, y + site["size"][1]))

    def read_components(self, words):
        name, master = unescape(words[1]), words[2]
        if self.cells.get(master, {}).get("kind") != "MACRO":
            raise ReadError(f"{self.path}: component {name} of unknown cell {master}")
        location = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                orient = words[index + 5]
        self.components[name] = {"master": master, "location": location, "orient": orient}

    def read_pins(self, words):
        name = unescape(words[1])
        direction = None
        location = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
        self.pins[name] = {"direction": direction, "location": location}

    def read_nets(self, words):
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            owner, pin = words[index + 1], words[index + 2]
            connections.append((None if owner == "PIN" else unescape(owner), unescape(pin)))
            index = close + 1
        length = route_length(words[index:], self.units)
        if length > 0:
            self.routed = True
        self.nets[name] = {"connections": connections, "length": length}

    def read_regions(self, words):
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        if len(numbers) < 4:
            raise ReadError(f"{self.path}: region {words[1]} has no box")
        self.regions[words[1]] = [n / self.units for n in numbers[:4]]

    def read_groups(self, words):
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(unescape(word))
        self.groups[words[1]] = members

    def size(self, name):
        """Width and height of a placed component, with its orientation."""
        width, height = self.cells[self.components[name]["master"]]["size"]
        if self.components[name]["orient"] in ("E", "W", "FE", "FW"):
            return height, width
        return width, height

    def centre(self, name):
        x, y = self.components[name]["location"]
        width, height = self.size(name)
        return x + width / 2, y + height / 2

    def core(self):
        """Core box from the rows."""
        if not self.rows:
            raise ReadError(f"{self.path}: no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def route_length(words, units):
    """Length of the routed wires in a net's words, vias aside."""
    length = 0.0
    previous = None
    jump = False
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            previous = None
            index += 1
        elif word == "RECT":
            # Skip the patch, which carries no path
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            jump = True
            index += 1
        elif word == "(":
            close = words.index(")", index)
            point = words[index + 1:close]
            x = previous[0] if point[0] == "*" else int(point[0]) / units
            y = previous[1] if point[1] == "*" else int(point[1]) / units
            if previous is not None and not jump:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            jump = False
            index = close + 1
        else:
            index += 1
    return length
