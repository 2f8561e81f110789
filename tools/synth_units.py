#!/usr/bin/env python3
"""Worst synthesis slack by unit, from gatesyn's endpoint reports at the base and the ECO period."""
import argparse
import collections
import re
import sys

LINE = re.compile(r"^Endpoint (\S+), slack (-?[0-9.]+), from (\S+)")


def unit(name):
    if "/" not in name and "$" not in name and "." not in name:
        return "ports"
    parts = [part for part in name.split("/")[0].split(".") if not part.startswith("g_")]
    instances = [part for part in parts[:-1] if part.startswith("u_")]
    return ".".join(instances[:2]) if instances else "top"


def read(path):
    worst = {}
    count = collections.Counter()
    lines = 0
    with open(path) as report:
        for line in report:
            found = LINE.match(line)
            if not found:
                continue
            lines += 1
            endpoint, slack, start = found.group(1), float(found.group(2)), found.group(3)
            key = unit(endpoint)
            if slack < 0:
                count[key] += 1
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, endpoint, start)
    if not lines:
        sys.exit(f"{path}: no endpoint lines")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    args = parser.parse_args()
    base, base_failing = read(args.base)
    eco, eco_failing = read(args.eco)

    print(f"{'unit':<28}{'worst ps':>10}{'failing':>9}{'ECO ps':>10}{'failing':>9}  worst path")
    for key in sorted(base, key=lambda name: base[name][0]):
        slack, endpoint, start = base[key]
        eco_slack = eco.get(key, (float("nan"),))[0]
        print(f"{key:<28}{slack:>10.1f}{base_failing[key]:>9}{eco_slack:>10.1f}{eco_failing[key]:>9}  {start} -> {endpoint}")


if __name__ == "__main__":
    main()
