#!/usr/bin/env python3
"""Start and result DEFs of a timing ECO round compared: placement, routing, clock nets and power grid."""
import argparse
import hashlib
import re
import shutil
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lefdef import open_text, unescape  # noqa: E402

KINDS = ("vt_swapped", "resized", "added", "removed", "moved")
FILL = ("FILLER", "DECAP")
CLOCK_PINS = {"CLK", "GCLK", "clk"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "MASKSHIFT", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
               "FREQUENCY", "PROPERTY"}
SPECIAL_BREAKS = {"ROUTED", "FIXED", "COVER", "SHIELD", "POLYGON", "RECT", "VIA"}


class LayoutError(Exception):
    pass


@dataclass
class Net:
    connections: frozenset
    options: tuple
    wiring: bytes
    statements: int

    def is_clock(self):
        if "USE CLOCK" in self.options:
            return True
        return any(pin in CLOCK_PINS for instance, pin in self.connections if instance != "PIN")


@dataclass
class Layout:
    path: str
    site: int = 0
    cells: dict = field(default_factory=dict)     # name: (master, status, x, y, orient)
    fillers: int = 0
    nets: dict = field(default_factory=dict)
    specials: dict = field(default_factory=dict)  # name: digest of the record


def digest(lines):
    return hashlib.blake2b("\n".join(lines).encode(), digest_size=16).digest()


# COMPONENTS

PLACED_CELL = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) "
                         r"(N|S|E|W|FN|FS|FE|FW) ;")


def placement_of(words):
    """Status, location and orientation of a component record in any form."""
    placement = ("UNPLACED", None, None, None)
    index = 3
    while words[index] == "+":
        keyword = words[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTS:
                raise ValueError(f"bad placement of {words[1]}")
            placement = (keyword, int(words[index + 1]), int(words[index + 2]), words[index + 4])
            index += 5
        elif keyword == "UNPLACED":
            continue
        elif keyword in COMPONENT_OPTIONS:
            while words[index] not in ("+", ";"):
                index += 1
        else:
            raise ValueError(f"unknown option {keyword} of {words[1]}")
    if index != len(words) - 1:
        raise ValueError(f"unexpected {words[index]} in {words[1]}")
    return placement


def component_record(layout, text):
    found = PLACED_CELL.fullmatch(text)
    if found:
        name, master = found.group(1), found.group(2)
        placement = (found.group(3), int(found.group(4)), int(found.group(5)), found.group(6))
    else:
        words = text.split()
        name, master = words[1], words[2]
        placement = placement_of(words)

    name = unescape(name)
    if master.startswith(FILL):
        layout.fillers += 1
    elif name in layout.cells:
        raise ValueError(f"component {name} appears twice")
    else:
        layout.cells[name] = (master, *placement)


# NETS

# Keywords and orientations are kept out of via names, so the grammar stays unambiguous and a bad
# record fails in linear time.
NUMBER = r"-?\d+"
COORDINATE = rf"(?:{NUMBER}|\*)"
VIA = r"(?!(?:NEW|MASK|RECT|VIRTUAL|N|S|E|W|FN|FS|FE|FW) )[^\s()*+;]+(?: (?:N|S|E|W|FN|FS|FE|FW))?"
ELEMENT = (rf"(?:\( {COORDINATE} {COORDINATE}(?: {NUMBER})? \)|MASK \d+"
           rf"|RECT \( {NUMBER} {NUMBER} {NUMBER} {NUMBER} \)|VIRTUAL \( {COORDINATE} {COORDINATE} \)|{VIA})")
STATEMENT = rf"\S+(?: TAPER| TAPERRULE \S+| STYLE \d+)* \( {NUMBER} {NUMBER}(?: {NUMBER})? \)(?: {ELEMENT})*"
WIRE = re.compile(rf"{STATEMENT}(?: NEW {STATEMENT})*")
NET = re.compile(r"- (\S+)((?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*)((?: \+ .*)?) ;")
CONNECTION = re.compile(r"\( (\S+) (\S+)")


def net_record(layout, text):
    found = NET.fullmatch(text)
    if not found:
        raise ValueError("bad name or connections")
    name = unescape(found.group(1))
    connections = frozenset((unescape(instance), unescape(pin))
                            for instance, pin in CONNECTION.findall(found.group(2)))

    # a '+' in a regular net always starts an option or a wiring block
    options = []
    statements = []
    for part in found.group(3).split(" + ")[1:]:
        keyword, _, body = part.partition(" ")
        if keyword in WIRING:
            if not WIRE.fullmatch(body):
                raise ValueError(f"cannot parse the wiring of net {name}")
            statements.extend(f"{keyword} {statement}" for statement in body.split(" NEW "))
        elif keyword in NET_OPTIONS:
            options.append(part)
        else:
            raise ValueError(f"unknown option {keyword} of net {name}")

    if name in layout.nets:
        raise ValueError(f"net {name} appears twice")
    statements.sort()
    layout.nets[name] = Net(connections, tuple(sorted(options)), digest(statements), len(statements))


# SPECIALNETS

def special_record(layout, text):
    words = text.split()
    name = unescape(words[1])
    pieces = []
    current = []
    for index in range(2, len(words) - 1):
        word = words[index]
        if word == "NEW" or (word == "+" and words[index + 1] in SPECIAL_BREAKS):
            pieces.append(" ".join(current))
            current = []
        current.append(word)
    pieces.append(" ".join(current))

    if name in layout.specials:
        raise ValueError(f"special net {name} appears twice")
    layout.specials[name] = digest(pieces[:1] + sorted(pieces[1:]))


# DEF reader

HANDLERS = {"COMPONENTS": component_record, "NETS": net_record, "SPECIALNETS": special_record}


def read_layout(path):
    layout = Layout(str(path))
    try:
        with open_text(path) as source:
            content = source.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise LayoutError(f"cannot read {path}: {error}") from None

    if not content.rstrip().endswith("END DESIGN"):
        raise LayoutError(f"{path}: ends before END DESIGN")
    row = re.search(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", content)
    layout.site = int(row.group(1)) if row else 0

    # Searches start with a literal word and test the line start afterwards, to avoid a slow
    # multiline anchor over the whole file.
    def line_start(found):
        return not content[content.rfind("\n", 0, found.start()) + 1:found.start()].strip()

    for section, handler in HANDLERS.items():
        headers = [found for found in re.finditer(rf"{section}[ \t]+(\d+)[ \t]*;", content) if line_start(found)]
        if len(headers) != 1:
            raise LayoutError(f"{path}: {len(headers)} {section} sections, expected one")
        endings = re.compile(rf"END[ \t]+{section}\b").finditer(content, headers[0].end())
        ending = next((found for found in endings if line_start(found)), None)
        if ending is None:
            raise LayoutError(f"{path}: {section} section has no END")

        # records end at the first ';' and start with '-'
        count = 0
        position = headers[0].end()
        for found in re.compile(r"[^;]*;").finditer(content, position, ending.start()):
            text = " ".join(found.group().split())
            position = found.end()
            try:
                if not text.startswith("- "):
                    raise ValueError("no '-' at its start")
                handler(layout, text)
            except (ValueError, IndexError) as error:
                line = content.count("\n", 0, found.start()) + 2
                raise LayoutError(f"{path}:{line}: cannot parse {section} record: {error}") from None
            count += 1
        if content[position:ending.start()].strip():
            line = content.count("\n", 0, position) + 1
            raise LayoutError(f"{path}:{line}: text without ';' at the end of {section}")
        declared = int(headers[0].group(1))
        if count != declared:
            raise LayoutError(f"{path}: {section} declares {declared} records, {count} read")
    return layout


def read_layouts(paths):
    """Read several DEFs at once, one process each."""
    with ProcessPoolExecutor(max_workers=len(paths)) as pool:
        return list(pool.map(read_layout, paths))


def read_touched(path):
    kinds = {kind: set() for kind in KINDS}
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) > 2 and words[2].startswith("#"):
                    words = words[:2]
                if len(words) != 2 or words[0] not in kinds:
                    raise LayoutError(f"{path}:{number}: expected 'KIND NAME', found '{line.strip()}'")
                kinds[words[0]].add(unescape(words[1]))
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError(f"cannot read {path}: {error}") from None
    return kinds


# comparison

@dataclass
class Report:
    lines: list = field(default_factory=list)
    failures: list = field(default_factory=list)  # (check, name, text)

    def fail(self, check, name, text):
        self.failures.append((check, name, text))


def compare(start, result, kinds, rerouted=frozenset()):
    report = Report()
    touched = set().union(*kinds.values())
    counts = ", ".join(f"{kind} {len(names)}" for kind, names in kinds.items())
    report.lines.append(f"touched instances: {len(touched)} ({counts})")

    # placement of untouched cells
    compared = 0
    for name, cell in start.cells.items():
        other = result.cells.get(name)
        if name in touched or other is None:
            continue
        compared += 1
        if other != cell:
            report.fail("placement", name, f"untouched cell {name} changed from {' '.join(map(str, cell))} "
                        f"to {' '.join(map(str, other))}")
    report.lines.append(f"cells compared: {compared}, fillers left out: {start.fillers} in start, "
                        f"{result.fillers} in result")

    # component set
    for name in sorted(result.cells.keys() - start.cells.keys() - kinds["added"]):
        report.fail("components", name, f"cell {name} was added but is not listed as added")
    for name in sorted(start.cells.keys() - result.cells.keys() - kinds["removed"]):
        report.fail("components", name, f"cell {name} was removed but is not listed as removed")
    for name in sorted(touched - start.cells.keys() - result.cells.keys()):
        report.fail("components", name, f"listed instance {name} is in neither layout")

    # routing
    names = sorted(start.nets.keys() | result.nets.keys())
    changed = 0
    touching = 0
    beside = 0
    for name in names:
        before = start.nets.get(name)
        after = result.nets.get(name)
        if before == after:
            continue
        changed += 1
        connections = set()
        for net in (before, after):
            connections.update(net.connections if net else ())
        if any(instance in touched for instance, pin in connections):
            touching += 1
            continue
        if name in rerouted:
            beside += 1
            continue
        if before is None or after is None:
            what = "is new" if before is None else "was removed"
        else:
            parts = [part for part, differs in (("wiring", before.wiring != after.wiring),
                                                 ("connections", before.connections != after.connections),
                                                 ("options", before.options != after.options)) if differs]
            what = "changed its " + " and ".join(parts)
        report.fail("routing", name, f"net {name} {what} and connects to no touched instance")
    report.lines.append(f"nets compared: {len(names)}, changed: {changed}, "
                        f"of which connect to touched instances: {touching}, listed as rerouted beside them: {beside}")
    for name in sorted(rerouted):
        if start.nets.get(name) == result.nets.get(name):
            report.fail("routing", name, f"net {name} is listed as rerouted but did not change")

    # clock nets
    clocks = [name for name in names
              if any(net is not None and net.is_clock() for net in (start.nets.get(name), result.nets.get(name)))]
    for name in clocks:
        before = start.nets.get(name)
        after = result.nets.get(name)
        if before is None or after is None:
            report.fail("clock", name, f"clock net {name} is only in the {'result' if before is None else 'start'}")
        elif before != after:
            report.fail("clock", name, f"clock net {name} changed")
    report.lines.append(f"clock nets compared: {len(clocks)}, changed: "
                        f"{sum(1 for check, name, text in report.failures if check == 'clock')}")

    # power grid
    specials = sorted(start.specials.keys() | result.specials.keys())
    for name in specials:
        if start.specials.get(name) != result.specials.get(name):
            report.fail("power", name, f"special net {name} differs")
    same = not any(check == "power" for check, name, text in report.failures)
    report.lines.append(f"specialnets unchanged: {'yes' if same else 'no'} ({' '.join(specials)})")

    # an empty side must never pass
    if not compared or not names or not clocks or not specials:
        report.fail("empty", "", "no cells, nets, clock nets or special nets to compare")
    return report


def show(report, title):
    print(title)
    for line in report.lines:
        print(f"  {line}")
    for check, name, text in report.failures:
        print(f"  FAIL {check}: {text}")
    print(f"  {'FAIL' if report.failures else 'PASS'}")


# self-test

def damaged_line(line, section, distance):
    """The line with its placement, or the first point of its wiring, moved by distance in x."""
    if section == "COMPONENTS":
        pattern = r"(\+\s+PLACED\s+\(\s+)(-?\d+)"
    elif "ROUTED" in line.split() or line.split()[0] == "NEW":
        pattern = r"(\(\s+)(-?\d+)"
    else:
        return line
    return re.sub(pattern, lambda found: f"{found.group(1)}{int(found.group(2)) + distance}", line, count=1)


def damaged_copy(source_path, target_path, section, record_name, distance):
    """Copy a DEF with one record damaged, and read the copy back."""
    inside = False
    current = None
    with open_text(source_path) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            if words:
                if words[0] == section:
                    inside = True
                elif words[:2] == ["END", section]:
                    inside = False
                elif inside and words[0] == "-":
                    current = unescape(words[1])
            if inside and current == record_name and words:
                changed = damaged_line(line, section, distance)
                if changed != line:
                    target.write(changed)
                    shutil.copyfileobj(source, target)
                    break
            target.write(line)
        else:
            raise LayoutError(f"self-test could not damage {record_name} in {section}")
    return read_layout(target_path)


def self_test(options, kinds):
    start, result = read_layouts([options.start, options.result])
    if not result.site:
        raise LayoutError(f"{options.result}: no ROW with a STEP to take the site width from")
    touched = set().union(*kinds.values())

    def untouched(net):
        return net.statements and not any(instance in touched for instance, pin in net.connections)

    # targets, each the same in both layouts
    cell = next(name for name, value in result.cells.items()
                if name not in touched and value[1] == "PLACED" and not value[0].startswith("TAPCELL")
                and start.cells.get(name) == value)
    signal = next(name for name, net in result.nets.items()
                  if not net.is_clock() and untouched(net) and start.nets.get(name) == net)
    clock = next(name for name, net in result.nets.items()
                 if "USE CLOCK" in net.options and untouched(net) and start.nets.get(name) == net)
    cases = [
        (f"cell {cell} moved by one site", "COMPONENTS", cell, {("placement", cell)}),
        (f"signal net {signal} with a wire point moved", "NETS", signal, {("routing", signal)}),
        (f"clock net {clock} with a wire point moved", "NETS", clock, {("clock", clock), ("routing", clock)}),
    ]

    report = compare(start, result, kinds)
    show(report, f"self-test: real pair {'passes' if not report.failures else 'fails'}, expected to pass")
    passed = not report.failures

    # damaged copies, one process each
    with tempfile.TemporaryDirectory(prefix="compare_layouts_") as folder:
        with ProcessPoolExecutor(max_workers=len(cases)) as pool:
            jobs = [pool.submit(damaged_copy, options.result, Path(folder) / f"damaged{number}.def",
                                section, name, result.site)
                    for number, (title, section, name, expected) in enumerate(cases)]
            damaged = [job.result() for job in jobs]

    for layout, (title, section, name, expected) in zip(damaged, cases):
        report = compare(start, layout, kinds)
        found = {(check, failed) for check, failed, text in report.failures}
        good = found == expected
        print(f"self-test: {title}: {'fails as expected' if good else 'NOT as expected'}")
        for check, failed, text in report.failures:
            print(f"  FAIL {check}: {text}")
        passed &= good

    print(f"self-test: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF at the start of the round")
    parser.add_argument("result", help="DEF the round wrote")
    parser.add_argument("--touched", required=True, help="the round's touched list (KIND NAME lines)")
    parser.add_argument("--rerouted", help="untouched signal nets that the router rerouted beside the new wires, "
                        "one a line; a listed net must have changed, and a clock net still fails")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that three damaged copies of the result fail")
    options = parser.parse_args()

    try:
        kinds = read_touched(options.touched)
        if options.self_test:
            return self_test(options, kinds)
        rerouted = frozenset()
        if options.rerouted:
            try:
                with open(options.rerouted) as listing:
                    rerouted = frozenset(line.split("#")[0].strip() for line in listing if line.split("#")[0].strip())
            except OSError as error:
                raise LayoutError(f"cannot read {options.rerouted}: {error}")
        report = compare(*read_layouts([options.start, options.result]), kinds, rerouted)
    except LayoutError as error:
        print(f"FAIL: {error}")
        return 1
    except StopIteration:
        print("FAIL: self-test found no untouched cell, signal net or clock net to damage")
        return 1
    show(report, f"layout compare: {options.start} -> {options.result}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
