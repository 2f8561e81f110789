#!/usr/bin/env python3
"""Vt swaps of one timing ECO round, chosen from the worst setup paths at SS."""
import argparse
import gzip
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
LVT = "_ASAP7_75t_L"
SLVT = "_ASAP7_75t_SL"


def mean_delays(paths):
    """Mean of the middle of each cell's rise and fall delay tables, by cell name."""
    delays = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        sums = defaultdict(float)
        counts = defaultdict(int)
        table = None
        rows = []
        with opener(path, "rt") as library:
            for line in library:
                words = line.strip()
                found = re.match(r"cell \((\S+)\)", words)
                if found:
                    cell = found.group(1)
                    continue
                if re.match(r"cell_(rise|fall) ", words):
                    table = True
                    rows = []
                    continue
                if table and words.startswith('"'):
                    rows.append([float(value) for value in words.strip('", \\').split(",")])
                elif table and words.startswith(");"):
                    middle = [value for row in rows[1:4] for value in row[1:4]]
                    if cell and middle:
                        sums[cell] += sum(middle) / len(middle)
                        counts[cell] += 1
                    table = None
        for name in sums:
            delays[name] = sums[name] / counts[name]
    return delays


def read_dump(path):
    paths = []
    hold = {}
    header = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "path" and len(words) == 4:
                paths.append({"slack": float(words[1]), "start": words[2], "end": words[3], "stages": []})
            elif key == "stage" and len(words) == 6:
                if not paths:
                    raise SystemExit(f"{path}:{number}: stage before any path")
                paths[-1]["stages"].append((words[1], words[2], float(words[5]) - float(words[4])))
            elif key == "cell_hold" and len(words) == 3:
                hold[words[1]] = float(words[2])
            elif key in ("mode", "period", "setup", "hold"):
                header[key] = words[1:]
            else:
                raise SystemExit(f"{path}:{number}: unread line: {line.strip()}")
    for key in ("mode", "period", "setup", "hold"):
        if key not in header:
            raise SystemExit(f"{path}: no {key} line")
    return header, paths, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("func_dump", help="setup paths and hold slack in the functional mode")
    parser.add_argument("shift_dump", help="hold slack of the same cells in the shift mode")
    parser.add_argument("--slow-lib", action="append", default=[])
    parser.add_argument("--fast-lib", action="append", default=[])
    parser.add_argument("--setup-target", type=float, required=True, help="ps, at SS in the flow's timing")
    parser.add_argument("--hold-floor", type=float, required=True, help="ps, at FF in the flow's timing")
    parser.add_argument("--gain-credit", type=float, default=0.5,
                        help="share of the expected gain that is counted against a deficit")
    parser.add_argument("--round", required=True, help="name of the round")
    parser.add_argument("--start-digest", required=True, help="sha256 of the start layout's DEF")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    header, paths, func_hold = read_dump(options.func_dump)
    shift_header, _, shift_hold = read_dump(options.shift_dump)
    if header["mode"] != ["func"] or shift_header["mode"] != ["shift"]:
        raise SystemExit("choose: the dumps are not of the func and shift modes")
    slow = mean_delays(options.slow_lib)
    fast = mean_delays(options.fast_lib)
    if not slow or not fast:
        raise SystemExit("choose: no delay tables read")

    def expected_gain(master, delay):
        """Expected delay saved at SS and at FF by the SLVT twin, in ps."""
        twin = master[: -len(LVT)] + SLVT
        if twin not in slow or master not in slow or master not in fast or twin not in fast:
            return None
        slow_gain = delay * (1.0 - slow[twin] / slow[master])
        fast_gain = delay * (fast[master] / slow[master]) * (1.0 - fast[twin] / fast[master])
        return twin, slow_gain, fast_gain

    # The gains are estimates from the delay tables, so each round is judged by timing the
    # layout that it makes. A cell is refused when its hold slack at FF, less the speed-up
    # expected there, would fall under the floor in either mode.
    chosen = {}
    refused = defaultdict(set)
    short = []
    for path in sorted(paths, key=lambda item: item["slack"]):
        if path["slack"] >= options.setup_target:
            continue
        gained = sum(chosen[name][2] for name, _, _ in path["stages"] if name in chosen)
        deficit = options.setup_target - path["slack"] - gained
        options_here = []
        for name, master, delay in path["stages"]:
            if name in chosen or not master.endswith(LVT) or SEQUENTIAL.match(master):
                continue
            gain = expected_gain(master, delay)
            if gain is None:
                refused["no SLVT twin"].add(name)
                continue
            twin, slow_gain, fast_gain = gain
            if name not in func_hold or name not in shift_hold:
                raise SystemExit(f"choose: no hold slack for {name}")
            hold_after = min(func_hold[name], shift_hold[name]) - fast_gain
            if hold_after < options.hold_floor:
                refused["hold"].add(name)
                continue
            options_here.append((slow_gain, name, master, twin))
        for slow_gain, name, master, twin in sorted(options_here, reverse=True):
            if deficit <= 0:
                break
            chosen[name] = (master, twin, slow_gain * options.gain_credit)
            deficit -= slow_gain * options.gain_credit
        if deficit > 0:
            short.append((path, deficit))

    with open(options.output, "w") as changes:
        changes.write(f"# ECO {options.round}: Vt swaps on the worst setup paths at SS\n")
        changes.write(f"# generated by eco/choose.py (setup target {options.setup_target:g} ps, "
                      f"hold floor {options.hold_floor:g} ps, gain credit {options.gain_credit:g})\n")
        changes.write(f"# from: {' '.join(sys.argv[1:3])}\n")
        changes.write(f"start {options.start_digest}\n")
        for name in sorted(chosen):
            master, twin, slow_gain = chosen[name]
            changes.write(f"swap {name} {master} {twin}  # {slow_gain / options.gain_credit:.1f} ps expected\n")

    below = sum(1 for path in paths if path["slack"] < options.setup_target)
    print(f"endpoints below {options.setup_target:g} ps: {below}; swaps chosen: {len(chosen)}")
    for reason, names in sorted(refused.items()):
        print(f"cells refused ({reason}): {len(names)}")
    for path, deficit in short:
        print(f"short by {deficit:.1f} ps after swaps: {path['start']} -> {path['end']} ({path['slack']:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
