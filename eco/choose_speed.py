#!/usr/bin/env python3
"""Vt swaps of a speed-grade ECO round, weighed by the failing setup endpoints that each cell serves."""
import argparse
import heapq
import sys
from collections import defaultdict

from choose import LVT, SLVT, mean_delays

SWAPPABLE_SEQUENTIAL = ("SDF", "DFF")
NOT_SWAPPED = ("ICG", "DHL", "DLL", "fakeram", "TAPCELL", "FILLER", "DECAP")


def read_grade_dump(path):
    """Header, setup paths and hold paths of eco/grade_dump.tcl."""
    header = {}
    paths = []
    hold = {}
    hold_paths = []
    current = None
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("mode", "corner", "period", "worst"):
                header[key] = words[1:]
            elif key == "path" and len(words) == 4:
                current = {"slack": float(words[1]), "start": words[2], "end": words[3], "cells": []}
                paths.append(current)
            elif key == "hold_path" and len(words) == 4:
                current = {"cell": words[1], "slack": float(words[2]), "end": words[3], "cells": []}
                hold_paths.append(current)
            elif key in ("launch", "stage") and len(words) == 4:
                if current is None:
                    raise SystemExit(f"{path}:{number}: {key} before any path")
                current["cells"].append((key, words[1], words[2], float(words[3])))
            elif key == "cell_hold" and len(words) == 3:
                hold[words[1]] = float(words[2])
            else:
                raise SystemExit(f"{path}:{number}: unread line: {line.strip()}")
    for key in ("mode", "corner", "period", "worst"):
        if key not in header:
            raise SystemExit(f"{path}: no {key} line")
    return header, paths, hold, hold_paths


def twin_of(master):
    if not master.endswith(LVT) or master.startswith(NOT_SWAPPED):
        return None
    return master[: -len(LVT)] + SLVT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="grade dump of the functional mode at SS")
    parser.add_argument("--hold", action="append", required=True, help="grade dumps at FF, one a mode")
    parser.add_argument("--slow-lib", action="append", default=[])
    parser.add_argument("--fast-lib", action="append", default=[])
    parser.add_argument("--target", type=float, required=True, help="setup slack sought at SS, ps")
    parser.add_argument("--hold-floor", type=float, required=True, help="least hold slack at FF after the swaps, ps")
    parser.add_argument("--credit", type=float, default=0.8, help="share of an estimated gain that is counted")
    parser.add_argument("--budget", type=int, required=True, help="instances that the round may touch")
    parser.add_argument("--touched", action="append", default=[], help="touched lists of earlier rounds")
    parser.add_argument("--round", required=True)
    parser.add_argument("--start-digest", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    header, paths, _, _ = read_grade_dump(options.setup)
    if header["corner"] != ["SS"] or header["worst"][0] != "max":
        raise SystemExit(f"choose_speed: {options.setup} is not a setup dump at SS")
    hold = {}
    hold_paths = []
    for path in options.hold:
        hold_header, _, cell_hold, traced = read_grade_dump(path)
        if hold_header["corner"] != ["FF"] or hold_header["worst"][0] != "min":
            raise SystemExit(f"choose_speed: {path} is not a hold dump at FF")
        for name, slack in cell_hold.items():
            hold[name] = min(slack, hold.get(name, 1e9))
        hold_paths += traced
    slow = mean_delays(options.slow_lib)
    fast = mean_delays(options.fast_lib)
    if not slow or not fast:
        raise SystemExit("choose_speed: no delay tables read")

    earlier = set()
    for path in options.touched:
        with open(path) as listing:
            for line in listing:
                words = line.split()
                if len(words) == 2 and not line.startswith("#"):
                    earlier.add(words[1])

    def gain(master, delay, tables):
        """Delay saved by the SLVT twin; a launch register's from the library's mean."""
        twin = twin_of(master)
        if twin is None or twin not in tables or master not in tables:
            return None
        if delay <= 0:
            delay = tables[master]
        return delay * (1.0 - tables[twin] / tables[master])

    # setup: what each candidate gives each endpoint under the target
    deficit = {}
    serves = defaultdict(dict)
    masters = {}
    for index, path in enumerate(paths):
        if path["slack"] >= options.target:
            continue
        deficit[index] = options.target - path["slack"]
        for kind, name, master, delay in path["cells"]:
            if kind == "launch" and not master.startswith(SWAPPABLE_SEQUENTIAL):
                continue
            saved = gain(master, delay, slow)
            if saved is None:
                continue
            masters[name] = master
            serves[name][index] = max(serves[name].get(index, 0.0), saved * options.credit)

    # hold: every traced path near the floor, with what each cell on it would lose at FF
    room = []
    hold_cost = defaultdict(list)
    for number, path in enumerate(hold_paths):
        room.append(path["slack"] - options.hold_floor)
        for kind, name, master, delay in path["cells"]:
            saved = gain(master, delay, fast)
            if saved is not None:
                hold_cost[name].append((number, saved))
    for name in masters:
        if name not in hold:
            raise SystemExit(f"choose_speed: no hold slack for {name}")

    # An endpoint weighs as much as its open deficit however many of its paths a cell is on.
    ends = defaultdict(list)
    for index in deficit:
        ends[paths[index]["end"]].append(index)

    def open_paths(end):
        return sum(1 for index in ends[end] if deficit[index] > 0)

    def score(name):
        total = 0.0
        for index, value in serves[name].items():
            if deficit[index] > 0:
                total += min(value, deficit[index]) / open_paths(paths[index]["end"])
        return total

    heap = [(-score(name), name) for name in serves]
    heapq.heapify(heap)
    chosen = {}
    refused = defaultdict(list)
    new_instances = 0
    while heap and any(value > 0 for value in deficit.values()):
        negative, name = heapq.heappop(heap)
        current = score(name)
        if current <= 0:
            continue
        if current < -negative - 1e-9:
            heapq.heappush(heap, (-current, name))
            continue
        if hold[name] < options.hold_floor:
            refused["hold slack already at the floor"].append(name)
            continue
        costs = hold_cost.get(name, [])
        if any(room[number] < saved for number, saved in costs):
            refused["a hold path would fall under the floor"].append(name)
            continue
        if name not in earlier:
            if new_instances >= options.budget:
                refused["budget"].append(name)
                continue
            new_instances += 1
        for number, saved in costs:
            room[number] -= saved
        for index, value in serves[name].items():
            deficit[index] -= value
        chosen[name] = (masters[name], max(serves[name].values()),
                        len(set(paths[index]["end"] for index in serves[name])))

    with open(options.output, "w") as changes:
        changes.write(f"# ECO {options.round}: Vt swaps weighed by the failing setup endpoints they serve\n")
        changes.write(f"# generated by eco/choose_speed.py (target {options.target:g} ps at SS, hold floor "
                      f"{options.hold_floor:g} ps at FF, credit {options.credit:g}, budget {options.budget})\n")
        changes.write(f"# from: {options.setup} {' '.join(options.hold)}\n")
        changes.write(f"start {options.start_digest}\n")
        for name in sorted(chosen):
            master, value, served = chosen[name]
            changes.write(f"swap {name} {master} {twin_of(master)}  # {value / options.credit:.1f} ps, "
                          f"{served} endpoints\n")

    short = [index for index, value in deficit.items() if value > 0]
    print(f"paths under {options.target:g} ps: {len(deficit)} to {len(ends)} endpoints; swaps chosen: {len(chosen)}, "
          f"{new_instances} new instances of a budget of {options.budget}")
    for reason, names in sorted(refused.items()):
        print(f"cells refused ({reason}): {len(names)}")
    print(f"paths still short by the estimate: {len(short)} to "
          f"{len(set(paths[index]['end'] for index in short))} endpoints")
    for index in sorted(short, key=lambda item: -deficit[item])[:10]:
        path = paths[index]
        print(f"  short by {deficit[index]:.1f} ps: {path['start']} -> {path['end']} ({path['slack']:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
