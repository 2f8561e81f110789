#!/usr/bin/env python3
"""Where each pricing lane's cells landed in a placed DEF: area by floorplan region and a coarse map.
With --netlist, logic is counted with the register that it feeds."""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

# cells by the unit in their name; repair buffers and others without one count as "other"
GROUPS = [
    (r"^u_lane0\.", "lane0"),
    (r"^g_lane1\.u_lane1\.", "lane1"),
    (r"^u_(fetch|xbar)\.", "fetch"),
    (r"^u_ladder\.", "banks"),
    (r"^u_(book|quote|snapshot|host)\.", "output"),
    (r"^u_(ingress|cfg|scheduler|def)\.", "input"),
]
MAP_SYMBOLS = {"lane0": "0", "lane1": "1", "fetch": "f", "banks": "b", "output": "o", "input": "i", "other": "+"}


def group_of(name):
    for pattern, group in GROUPS:
        if re.match(pattern, name):
            return group
    return "other"


def labels_from_netlist(path, masters):
    """Group of every cell: a register's by its name, other logic that of the register it feeds."""
    instances, _ = lefdef.read_netlist(path)
    drivers = {}
    for instance in instances.values():
        master = masters.get(instance.master)
        for pin in master.outputs() if master else ():
            if pin in instance.pins:
                drivers[instance.pins[pin]] = instance.name
    labels = {}
    queue = collections.deque()
    for instance in instances.values():
        group = group_of(instance.name)
        if group != "other":
            labels[instance.name] = group
            queue.append(instance.name)
    while queue:
        instance = instances[queue.popleft()]
        master = masters.get(instance.master)
        for pin in master.inputs() if master else ():
            driver = drivers.get(instance.pins.get(pin))
            if driver and driver not in labels:
                labels[driver] = labels[instance.name]
                queue.append(driver)
    return labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", help="the placed netlist, so that logic takes the group of the register it feeds")
    parser.add_argument("--columns", type=int, default=48)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    masters = lefdef.read_lef(args.lef)
    design = lefdef.read_def(args.def_file)
    labels = labels_from_netlist(args.netlist, masters) if args.netlist else {}

    cells = []
    for component in design.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK") or component.status == "UNPLACED":
            continue
        if component.master.startswith(("TAPCELL", "FILLER")):
            continue
        box = (component.x, component.y, component.x + master.width, component.y + master.height)
        name = lefdef.unescape(component.name)
        cells.append((labels.get(name, group_of(name)), box, master.width * master.height))
    if not cells:
        sys.exit("lane map: the DEF has no placed cells")

    groups = [group for _, group in GROUPS] + ["other"]
    totals = collections.Counter()
    for group, _, area in cells:
        totals[group] += area

    # area of each group by region, in um2, and each region's share of the group
    print(f"{'region':<16}" + "".join(f"{group:>9}" for group in groups))
    for name, box in plan["regions"].items():
        used = collections.Counter()
        for group, cell, _ in cells:
            used[group] += lefdef.overlap_area(box, cell)
        print(f"{name:<16}" + "".join(f"{used[group]:9.0f}" for group in groups))
    print(f"{'all':<16}" + "".join(f"{totals[group]:9.0f}" for group in groups))
    print()

    # coarse map: the group with the most area in each bin, upper case where it holds more than half
    core = plan["core"]
    step = (core[2] - core[0]) / args.columns
    rows = max(1, round((core[3] - core[1]) / step))
    bins = [[collections.Counter() for _ in range(args.columns)] for _ in range(rows)]
    for group, box, area in cells:
        column = min(args.columns - 1, max(0, int(((box[0] + box[2]) / 2 - core[0]) / step)))
        row = min(rows - 1, max(0, int(((box[1] + box[3]) / 2 - core[1]) / step)))
        bins[row][column][group] += area
    print(f"map, north up, {step:.1f} um bins: " + ", ".join(f"{symbol} {group}" for group, symbol in MAP_SYMBOLS.items()))
    for row in reversed(bins):
        line = ""
        for counter in row:
            if not counter:
                line += " "
                continue
            group, area = counter.most_common(1)[0]
            symbol = MAP_SYMBOLS[group]
            line += symbol.upper() if area > 0.5 * sum(counter.values()) and symbol.isalpha() else symbol
        print(line)


if __name__ == "__main__":
    main()
