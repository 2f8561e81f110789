#!/usr/bin/env python3
"""Cells, flops and area with scan flops of each unit of a flat netlist, side by side for several netlists.

Registers keep their hierarchical names, and other logic counts with the register that it feeds,
as the floorplan script sorts it."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402
import lefdef  # noqa: E402


def unit_of(name):
    found = re.match(r"^(?:g_lane1\.)?(u_\w+)\.", name)
    return found.group(1) if found else None


def count(netlist, masters):
    instances, _ = lefdef.read_netlist(netlist)
    drivers = {}
    for instance in instances.values():
        master = masters[instance.master]
        for pin in master.outputs():
            if pin in instance.pins:
                drivers[instance.pins[pin]] = instance.name
    labels = {}
    queue = collections.deque()
    for instance in instances.values():
        unit = unit_of(instance.name)
        if unit:
            labels[instance.name] = unit
            queue.append(instance.name)
    while queue:
        instance = instances[queue.popleft()]
        for pin in masters[instance.master].inputs():
            driver = drivers.get(instance.pins.get(pin))
            if driver and driver not in labels:
                labels[driver] = labels[instance.name]
                queue.append(driver)

    units = collections.defaultdict(lambda: [0, 0, 0.0])
    for instance in instances.values():
        master = masters[instance.master]
        if master.kind.startswith("BLOCK"):
            continue
        row = units[labels.get(instance.name, "(other)")]
        row[0] += 1
        row[1] += instance.master.startswith(("DFF", "SDF"))
        row[2] += masters[floorplan.scan_twin(instance.master, masters)].area
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="LABEL=NETLIST")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    masters = lefdef.read_lef(args.lef)
    columns = []
    for item in args.netlist:
        label, _, path = item.partition("=")
        columns.append((label, count(path, masters)))

    names = sorted({name for _, units in columns for name in units},
                   key=lambda name: -max(units.get(name, [0, 0, 0.0])[2] for _, units in columns))
    header = f"{'unit':<14}" + "".join(f"{label + ' cells':>18}{'flops':>8}{'um2':>9}" for label, _ in columns)
    print(header)
    for name in names + ["all"]:
        line = f"{name:<14}"
        for _, units in columns:
            if name == "all":
                row = [sum(values[i] for values in units.values()) for i in range(3)]
            else:
                row = units.get(name, [0, 0, 0.0])
            line += f"{row[0]:18d}{row[1]:8d}{row[2]:9.1f}"
        print(line)


if __name__ == "__main__":
    main()
