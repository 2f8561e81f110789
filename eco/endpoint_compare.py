#!/usr/bin/env python3
"""Setup slack of the same endpoints in the flow's timing and in sign-off's, by class."""
import argparse
import statistics
import sys
from collections import defaultdict

from choose_speed import read_grade_dump
from path_classes import classify


def signoff_slacks(path, mode_check="setup"):
    """Worst setup slack of each endpoint in sign-off's timing table, in ps."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "max" and fields[2] == mode_check:
                end = fields[5]
                slack = float(fields[4]) * 1000.0
                slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        raise SystemExit(f"{path}: no setup slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="setup dump of eco/grade_dump.tcl on the flow's wires")
    parser.add_argument("table", help="sign-off's timing table (timing/func/SS/sta.tsv)")
    parser.add_argument("--below", type=float, default=0.0, help="endpoints under this in either, ps")
    options = parser.parse_args()

    _, paths, _, _ = read_grade_dump(options.dump)
    flow = {}
    starts = {}
    for item in paths:
        if item["end"] not in flow:
            flow[item["end"]] = item["slack"]
            starts[item["end"]] = item["start"]
    signoff = signoff_slacks(options.table)

    rows = defaultdict(lambda: {"flow": [], "signoff": [], "difference": []})
    unmatched = 0
    for end in set(flow) | {end for end, slack in signoff.items() if slack < options.below}:
        in_flow = flow.get(end)
        in_signoff = signoff.get(end)
        if in_flow is None or in_signoff is None:
            unmatched += 1
            continue
        if min(in_flow, in_signoff) >= options.below:
            continue
        row = rows[classify(starts.get(end, ""), end, by_lane=True)]
        row["flow"].append(in_flow)
        row["signoff"].append(in_signoff)
        row["difference"].append(in_flow - in_signoff)
    if not rows:
        print(f"no endpoint under {options.below:g} ps in either timing")
        return 1

    print(f"endpoints under {options.below:g} ps in the flow's timing ({options.dump}) or sign-off's ({options.table})")
    print(f"{'class':<28}{'flow n':>7}{'worst':>8}{'tns':>8}{'sign-off n':>11}{'worst':>8}{'tns':>8}"
          f"{'flow - sign-off, median (range) ps':>38}")
    for name, row in sorted(rows.items()):
        failing_flow = [slack for slack in row["flow"] if slack < options.below]
        failing_signoff = [slack for slack in row["signoff"] if slack < options.below]
        difference = row["difference"]
        print(f"{name:<28}{len(failing_flow):>7}{min(row['flow']):>8.1f}{sum(min(s, 0) for s in row['flow']):>8.0f}"
              f"{len(failing_signoff):>11}{min(row['signoff']):>8.1f}{sum(min(s, 0) for s in row['signoff']):>8.0f}"
              f"{statistics.median(difference):>20.1f} ({min(difference):+.1f} to {max(difference):+.1f})")
    if unmatched:
        print(f"endpoints in one timing only (outside the other's window): {unmatched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
