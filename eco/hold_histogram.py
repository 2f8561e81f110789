#!/usr/bin/env python3
"""Histogram of hold slack at FF by class, from the hold scans of eco/timing_scan.tcl."""
import argparse
import re
import sys
from collections import Counter

from choose_hold import hold_class, read_scan

BINS = ((float("-inf"), 0.0, "below 0"), (0.0, 5.0, "0 to 5"), (5.0, 10.0, "5 to 10"), (10.0, 15.0, "10 to 15"))


def unit_of(endpoint):
    """The unit that holds an endpoint, from its instance name (u_lane0.u_rounder.x -> u_lane0)."""
    name = endpoint.split("/")[0]
    found = re.match(r"(u_\w+)", name)
    return found.group(1) if found else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scans", nargs="+", help="hold scans at FF, one per mode")
    options = parser.parse_args()

    for path in options.scans:
        header, ends, _ = read_scan(path)
        if header["corner"] != "FF":
            raise SystemExit(f"{path}: hold scan at {header['corner']}, not FF")
        counts = Counter()
        for end in ends:
            group = hold_class(end)
            if group == "register":
                group = f"register {unit_of(end['end'])}"
            for low, high, label in BINS:
                if low <= end["slack"] < high:
                    counts[(group, label)] += 1
        groups = sorted({group for group, _ in counts})
        print(f"mode {header['mode']}, worst {header['worst']:.2f} ps, {len(ends)} endpoints under 15 ps")
        print(f"  {'class':<26}" + "".join(f"{label:>10}" for _, _, label in BINS))
        for group in groups:
            print(f"  {group:<26}" + "".join(f"{counts[(group, label)]:>10}" for _, _, label in BINS))
        print(f"  {'all':<26}" + "".join(f"{sum(n for (g, l), n in counts.items() if l == label):>10}"
                                          for _, _, label in BINS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
