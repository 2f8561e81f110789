"""Small readers for the LEF, DEF and flat Verilog files of the layout scripts."""
import gzip
import re
from dataclasses import dataclass, field


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# LEF

@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)    # pin name: direction
    pin_use: dict = field(default_factory=dict)  # pin name: use
    pin_boxes: dict = field(default_factory=dict)  # pin name: (layer, x0, y0, x1, y1) of its first shape

    @property
    def area(self):
        return self.width * self.height

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items()
                if direction == "INPUT" and self.pin_use.get(pin) not in ("POWER", "GROUND")]


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        master = None
        pin = None
        layer = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif key == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = ""
                elif key == "DIRECTION" and pin:
                    master.pins[pin] = words[1]
                elif key == "USE" and pin:
                    master.pin_use[pin] = words[1]
                elif key == "LAYER" and pin:
                    layer = words[1]
                elif key == "RECT" and pin and pin not in master.pin_boxes:
                    master.pin_boxes[pin] = (layer, *map(float, words[1:5]))
                elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# flat Verilog netlist

@dataclass
class Instance:
    name: str
    master: str
    pins: dict  # pin: net


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    instances = {}
    ports = {}
    statement_pattern = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            found = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in found.group(5).split(","):
                name = name.strip()
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = found.group(1)
                else:
                    ports[name] = found.group(1)
            continue
        if words[0] in keywords:
            continue
        found = statement_pattern.match(statement)
        if not found:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)):
            if net:
                pins[pin] = unescape(net).strip()
        name = unescape(found.group(2))
        instances[name] = Instance(name, found.group(1), pins)
    return instances, ports


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    status: str = ""
    box: tuple = (0.0, 0.0, 0.0, 0.0)


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)         # net: [(instance or "PIN", pin)]
    special_layers: set = field(default_factory=set)
    net_layers: set = field(default_factory=set)
    rows: list = field(default_factory=list)         # (x, y, count, step)


def _records(lines):
    """Join the lines of a DEF section into records that start with '-' and end with ';'."""
    record = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- ") and record:
            yield " ".join(record)
            record = []
        record.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(record)
            record = []
    if record:
        yield " ".join(record)


def read_def(path):
    design = Design()
    sections = {}
    current = None
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    current = words[0]
                    sections[current] = []
                elif words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design.rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)
    scale = float(design.units)
    design.die = tuple(value / scale for value in design.die)
    design.rows = [(x / scale, y / scale, count, step / scale) for x, y, count, step in design.rows]

    for record in _records(sections.get("COMPONENTS", [])):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", record)
        if not found:
            continue
        name, master, rest = unescape(found.group(1)), found.group(2), found.group(3)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if placed:
            design.components[name] = Component(name, master, placed.group(1),
                                                int(placed.group(2)) / scale, int(placed.group(3)) / scale,
                                                placed.group(4))
        else:
            design.components[name] = Component(name, master, "UNPLACED", 0.0, 0.0, "N")

    for record in _records(sections.get("PINS", [])):
        found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not found:
            continue
        pin = Pin(unescape(found.group(1)), unescape(found.group(2)), "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        pin.direction = direction.group(1) if direction else ""
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        pin.layer = layer.group(1) if layer else ""
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if placed:
            pin.status = placed.group(1)
            pin.x = int(placed.group(2)) / scale
            pin.y = int(placed.group(3)) / scale
            if layer:
                # N orientation only: pins of a block are written unturned
                x0, y0, x1, y1 = (int(layer.group(index)) / scale for index in range(2, 6))
                pin.box = (pin.x + x0, pin.y + y0, pin.x + x1, pin.y + y1)
        design.pins[pin.name] = pin

    for record in _records(sections.get("NETS", [])):
        found = re.match(r"-\s+(\S+)(.*)", record)
        if not found:
            continue
        name = unescape(found.group(1))
        connections = []
        body = found.group(2).split("+", 1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0]):
            connections.append((unescape(instance), unescape(pin)))
        design.nets[name] = connections
        if len(body) > 1:
            design.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body[1]))

    for record in _records(sections.get("SPECIALNETS", [])):
        design.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", record))
    return design


def placed_box(component, master):
    """Outline of a placed component in microns."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0
