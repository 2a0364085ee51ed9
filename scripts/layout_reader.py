import gzip
import re


class Unreadable(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical_only(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or self.name.startswith("DECAP")

    @property
    def macro(self):
        return self.kind is not None and self.kind.split()[0] in ("BLOCK", "RING", "PAD", "COVER")


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "pins")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.pins = {}

    def footprint(self):
        width, height = self.master.width, self.master.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return self.x, self.y, self.x + width, self.y + height

    def centre(self):
        left, bottom, right, top = self.footprint()
        return (left + right) / 2, (bottom + top) / 2


class Design:
    def __init__(self):
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        properties = False
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] == "PROPERTYDEFINITIONS"
                    continue
                if properties:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) >= 2 and master is None:
                    master = Master(words[1])
                    if words[0] == "SITE":
                        master.kind = "SITE"
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and master.kind != "SITE":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    incomplete = [name for name, master in masters.items() if master.width is None]
    if not masters or incomplete:
        raise Unreadable(f"LEF gives no size for {incomplete[:3] or 'any cell'}")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    design = Design()
    section = None
    statement = []
    wiring = False
    units = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
                elif words[0] == "ROW":
                    design.rows.append(read_row(words, masters, units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    take_statement(design, section, statement, masters, units)
                section = None
                continue
            if words[0] == "-":
                if statement:
                    take_statement(design, section, statement, masters, units)
                statement = []
                wiring = False
            elif wiring:
                continue
            # a routed net's wiring follows its connections, and is not needed
            if section == "NETS" and "+" in words:
                words = words[:words.index("+")]
                wiring = True
            statement.extend(words)
    if units is None or design.die is None or not design.components:
        raise Unreadable(f"{path}: no units, die area or components")
    return design


def read_row(words, masters, units):
    site = masters.get(words[2])
    if site is None:
        raise Unreadable(f"no LEF for site {words[2]}")
    x, y = int(words[3]) / units, int(words[4]) / units
    width = int(words[7]) * site.width
    height = int(words[9]) * site.height
    return (x, y, x + width, y + height)


def take_statement(design, section, words, masters, units):
    if section == "COMPONENTS":
        name, master_name = unescape(words[1]), words[2]
        if master_name not in masters:
            raise Unreadable(f"no LEF for {master_name} ({name})")
        try:
            index = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER"))
        except StopIteration:
            raise Unreadable(f"component {name} is not placed")
        x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
        design.components[name] = Component(name, masters[master_name], x, y, words[index + 5])
    elif section == "PINS":
        name = unescape(words[1])
        net = unescape(words[words.index("NET") + 1]) if "NET" in words else None
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        design.ports[name] = (net, direction)
    elif section == "NETS":
        name = unescape(words[1])
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            instance, pin = unescape(words[index + 1]), words[index + 2]
            connections.append((instance, pin))
            if instance != "PIN":
                component = design.components.get(instance)
                if component is None:
                    raise Unreadable(f"net {name} names no component {instance}")
                component.pins[pin] = name
            index += 4
        design.nets[name] = connections


def driver(design, net):
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.ports.get(pin, (None, None))[1] == "INPUT":
                return None, pin
            continue
        direction = design.components[instance].master.directions.get(pin)
        if direction == "OUTPUT":
            return design.components[instance], pin
    return None, None
