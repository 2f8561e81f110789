#!/usr/bin/env python3
"""Compare the hand-off views as read back with the routed block's own port timing."""

import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")
# arcs of the model that the check reads past; any other kind is a miss
UNCOMPARED = ("hold_rising", "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout"}

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
VIEWS_LINES = {
    "lef": re.compile(rf"lef {NAME} (input|output|inout) (signal|clock|power|ground|analog|reset|scan|tieoff)$"),
    "liberty": re.compile(rf"liberty ({'|'.join(CORNERS)}) {NAME} (input|output|bidirect|inout)$"),
    "netlist": re.compile(rf"netlist {NAME} (input|output|bidirect|inout)$"),
    "netlist_physical": re.compile(r"netlist_physical (\d+)$"),
    "sdc": re.compile(r"sdc (func|shift) (\d+) clocks$"),
}
BLOCK_LINES = {
    "port": re.compile(rf"port {NAME} (input|output|bidirect|inout|power|ground)$"),
    "clock": re.compile(rf"clock {NAME} {NAME} {NUMBER}$"),
    "slew": re.compile(rf"slew {NAME} {NUMBER}$"),
    "load": re.compile(rf"load {NAME} {NUMBER}$"),
    "setup": re.compile(rf"setup {NAME} {NAME} (rise|fall) {NUMBER}$"),
    "clock_to_output": re.compile(rf"clock_to_output {NAME} {NAME} (rise|fall) (max|min) {NUMBER} {NUMBER}$"),
    "untimed": re.compile(rf"untimed {NAME}$"),
    "unchecked": re.compile(rf"unchecked {NAME} {NAME}$"),
}


class CheckError(Exception):
    pass


def read_report(path, patterns):
    """Lines of a session's report by kind; a line of no known form is an error."""
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    found = {kind: [] for kind in patterns}
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        match = patterns[kind].match(line) if kind in patterns else None
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
        found[kind].append(match.groups())
    if not lines:
        raise CheckError(f"{path}: empty")
    return found


# Liberty
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
            return
        position = match.end()
        string, punctuation, word = match.groups()
        yield ("string", string[1:-1]) if string is not None else ("punct", punctuation) \
            if punctuation is not None else ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The library group, with simple and complex attributes and subgroups."""
    try:
        with open(path) as library:
            stream = list(tokens(library.read(), path))
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path}: ends inside a group")
        token = stream[position]
        if expected and token != ("punct", expected):
            raise CheckError(f"{path}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def statements(group):
        while True:
            kind, name = take()
            if (kind, name) == ("punct", "}"):
                return
            if kind != "word":
                raise CheckError(f"{path}: unexpected {name!r} in group {group.kind}")
            separator = take()
            if separator == ("punct", ":"):
                value = []
                while stream[position] != ("punct", ";"):
                    value.append(take()[1])
                take(";")
                group.attributes[name] = " ".join(value)
            elif separator == ("punct", "("):
                args = []
                while stream[position] != ("punct", ")"):
                    token = take()
                    if token != ("punct", ","):
                        args.append(token[1])
                take(")")
                if position < len(stream) and stream[position] == ("punct", "{"):
                    take("{")
                    child = Group(name, args)
                    statements(child)
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position] == ("punct", ";"):
                        take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise CheckError(f"{path}: unexpected {separator[1]!r} after {name}")

    kind, name = take()
    if name != "library":
        raise CheckError(f"{path}: no library group")
    take("(")
    library_name = take()[1]
    take(")")
    take("{")
    library = Group("library", [library_name])
    statements(library)
    if position != len(stream):
        raise CheckError(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, value):
    """Index and weight along one axis, extrapolating past its ends as timers do."""
    if len(axis) == 1:
        return 0, 0.0
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


class Table:
    def __init__(self, group, templates, path):
        self.variables = []
        self.axes = []
        if group.args and group.args[0] != "scalar":
            template = templates.get(group.args[0])
            if template is None:
                raise CheckError(f"{path}: no template {group.args[0]}")
            for index in (1, 2, 3):
                variable = template.attributes.get(f"variable_{index}")
                if variable is None:
                    break
                own = group.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
                self.variables.append(variable)
                self.axes.append(numbers(own[0][0]))
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows if len(self.axes) == 2 else [sum(rows, [])]
        expected = [len(axis) for axis in self.axes]
        if len(self.axes) == 1 and len(self.values[0]) != expected[0] or \
                len(self.axes) == 2 and (len(self.values) != expected[0] or
                                         any(len(row) != expected[1] for row in self.values)) or \
                len(self.axes) > 2:
            raise CheckError(f"{path}: table of {self.variables} with {expected} points does not match its values")

    def at(self, point):
        """Value at {variable: value}; every variable of the table must be given."""
        if not self.axes:
            return self.values[0][0]
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise CheckError(f"no value for table variable {missing}")
        if len(self.axes) == 1:
            low, weight = interpolate(self.axes[0], coordinates[0])
            row = self.values[0]
            return row[low] if len(row) == 1 else row[low] + weight * (row[low + 1] - row[low])
        first, first_weight = interpolate(self.axes[0], coordinates[0])
        second, second_weight = interpolate(self.axes[1], coordinates[1])
        def along(row):
            return row[second] if len(row) == 1 else row[second] + second_weight * (row[second + 1] - row[second])
        near = along(self.values[first])
        if len(self.values) == 1:
            return near
        return near + first_weight * (along(self.values[first + 1]) - near)


def pin_capacitance(pin, edge, min_max):
    """A pin's capacitance as a timer takes it: the range's end for min or max, else the edge's value."""
    ranges = pin.complex.get(f"{edge}_capacitance_range")
    if ranges and len(ranges[0]) == 2:
        low, high = (float(value) for value in ranges[0])
        return low if min_max == "min" else high
    for attribute in (f"{edge}_capacitance", "capacitance"):
        if attribute in pin.attributes:
            return float(pin.attributes[attribute])
    return 0.0


def model_arcs(path):
    """{(kind, pin, clock, edge, min_max): Table} of the model's setup and clock-to-output arcs,
    the arcs of kinds that are not compared, as {timing_type: count}, and each pin's own
    capacitance, as {(pin, edge, min_max): fF}."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    arcs = {}
    others = {}
    capacitances = {}
    for pin in pins:
        name = pin.args[0]
        for edge in ("rise", "fall"):
            for min_max in ("max", "min"):
                capacitances[(name, edge, min_max)] = pin_capacitance(pin, edge, min_max)
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin", "").strip('"')
            timing_type = timing.attributes.get("timing_type")
            if timing_type == "setup_rising":
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        arcs[("setup", name, clock, edge, "max")] = Table(table, templates, path)
            elif timing_type == "rising_edge":
                # the group with an sdf_cond holds the early times
                min_max = "min" if "sdf_cond" in timing.attributes else "max"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"cell_{edge}"):
                        key = ("clock_to_output", name, clock, edge, min_max)
                        if key in arcs:
                            raise CheckError(f"{path}: two {min_max} clock-to-output arcs at {name} from {clock}")
                        arcs[key] = Table(table, templates, path)
            else:
                others[timing_type] = others.get(timing_type, 0) + 1
    return arcs, others, capacitances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="report of the views as read back")
    parser.add_argument("--block", required=True, help="port timing of the routed block at the slow corner")
    parser.add_argument("--liberty", required=True, help="the slow timing model")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("--worst", type=int, default=5, help="differences listed for each kind")
    parser.add_argument("--listed", type=int, default=40, help="misses listed")
    args = parser.parse_args()

    misses = []
    try:
        views = read_report(args.views, VIEWS_LINES)
        block = read_report(args.block, BLOCK_LINES)
        arcs, others, capacitances = model_arcs(args.liberty)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    # pins of every view against the routed block's ports
    ports = {name: DIRECTIONS[direction] for name, direction in block["port"] if direction in DIRECTIONS}
    supplies = {name: direction for name, direction in block["port"] if direction not in DIRECTIONS}
    lef_supplies = {name: use for name, direction, use in views["lef"] if use in ("power", "ground")}
    if lef_supplies != supplies:
        misses.append(f"lef: supply pins {lef_supplies}, the block has {supplies}")
    pin_sets = {"lef": {name: direction for name, direction, use in views["lef"] if name not in lef_supplies}}
    for corner in CORNERS:
        pin_sets[f"liberty {corner}"] = {name: DIRECTIONS[direction]
                                         for view, name, direction in views["liberty"] if view == corner}
    pin_sets["netlist"] = {name: DIRECTIONS[direction] for name, direction in views["netlist"]}
    for view, pins in pin_sets.items():
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
        for name in missing:
            misses.append(f"{view}: port {name} missing")
        for name in extra:
            misses.append(f"{view}: pin {name} is no port of the routed block")
        for name in turned:
            misses.append(f"{view}: pin {name} is {pins[name]}, the block's port is {ports[name]}")
        print(f"{view:16s} {len(pins)} pins, {len(missing)} missing, {len(extra)} extra, {len(turned)} turned")
    physical = [int(count) for (count,) in views["netlist_physical"]]
    if physical != [0]:
        misses.append(f"netlist: {physical} physical-only cells linked")
    modes = {mode: int(count) for mode, count in views["sdc"]}
    for mode in ("func", "shift"):
        if modes.get(mode, 0) < 1:
            misses.append(f"sdc {mode}: not read back, or no clock")
    print(f"sdc              {', '.join(f'{mode} read with {count} clocks' for mode, count in modes.items())}")

    for timing_type, count in sorted(others.items()):
        if timing_type not in UNCOMPARED:
            misses.append(f"model: {count} arcs of type {timing_type}, which the check does not compare")
    print(f"not compared     {', '.join(f'{count} {timing_type}' for timing_type, count in sorted(others.items()))}")

    # operating point of the block's timing
    clocks = {name: source for name, source, period in block["clock"]}
    slews = {name: float(value) for name, value in block["slew"]}
    loads = {name: float(value) for name, value in block["load"]}
    for unchecked in block["unchecked"]:
        misses.append(f"block: path from {unchecked[0]} to {unchecked[1]} is no port check")

    # Setup is compared with the block's derates, clock-to-output without them, since the
    # model's delay arcs take the chip level's own derates.
    measured = {}
    derated = {}
    for port, clock, edge, value in block["setup"]:
        measured[("setup", port, clock, edge, "max")] = float(value)
    for port, clock, edge, min_max, value, with_derates in block["clock_to_output"]:
        measured[("clock_to_output", port, clock, edge, min_max)] = float(value)
        derated[("clock_to_output", port, clock, edge, min_max)] = float(with_derates)

    differences = []
    ratios = {}
    for key in sorted(set(measured) | set(arcs)):
        kind, port, clock, edge, min_max = key
        label = f"{kind} {port} {clock} {edge} {min_max}"
        if key not in arcs:
            misses.append(f"{label}: timed in the block, no arc in the model")
            continue
        if key not in measured:
            misses.append(f"{label}: arc in the model, not timed in the block")
            continue
        if clock not in clocks:
            misses.append(f"{label}: clock {clock} unknown to the block")
            continue
        if clocks[clock] not in slews or (slews if kind == "setup" else loads).get(port) is None:
            misses.append(f"{label}: no slew or load in the block's report")
            continue
        clock_slew = slews[clocks[clock]]
        if kind == "setup":
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slews[port]}
        else:
            # The load axis is the whole net as the chip level's timer sums it, so the model's own
            # pin capacitance (the block's wire out to the port) adds to the SDC's load.
            net = loads[port] + capacitances[(port, edge, min_max)]
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": net}
        try:
            model = arcs[key].at(point)
        except CheckError as error:
            misses.append(f"{label}: {error}")
            continue
        difference = model - measured[key]
        differences.append((abs(difference), label, model, measured[key], difference))
        if key in derated and model:
            ratios.setdefault(min_max, []).append(derated[key] / model)
        if abs(difference) > args.tolerance:
            misses.append(f"{label}: model {model:.2f} ps, block {measured[key]:.2f} ps, "
                          f"difference {difference:+.2f} ps")

    for min_max, values in sorted(ratios.items()):
        print(f"clock_to_output {min_max}: the block with its derates is {min(values):.3f} to {max(values):.3f} "
              f"times the model's arc")
    untimed = [name for (name,) in block["untimed"]]
    print(f"arcs compared    {len(differences)}, tolerance {args.tolerance:.2f} ps")
    print(f"ports untimed    {len(untimed)}: {' '.join(untimed[:6])}{' ...' if len(untimed) > 6 else ''}")
    for kind in ("setup", "clock_to_output"):
        for min_max in ("max", "min"):
            chosen = sorted((item for item in differences
                             if item[1].startswith(kind + " ") and item[1].endswith(" " + min_max)), reverse=True)
            if not chosen:
                continue
            print(f"worst {kind} {min_max} differences (model less block, ps):")
            for _, label, model, value, difference in chosen[:args.worst]:
                print(f"  {label:48s} model {model:9.2f} block {value:9.2f} {difference:+7.2f}")

    for miss in misses[:args.listed]:
        print(f"MISS {miss}")
    if len(misses) > args.listed:
        print(f"MISS ... and {len(misses) - args.listed} more")
    print(f"{'FAIL' if misses else 'PASS'} {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
