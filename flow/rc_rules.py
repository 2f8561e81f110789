#!/usr/bin/env python3
"""The kit's extraction rules with each metal's capacitance scaled by a given factor, for a flow
whose extraction should read the capacitance that sign-off reads (runs/rc_compare.rst)."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rc_compare  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rules")
    parser.add_argument("--scale", nargs="+", required=True, help="LAYER=FACTOR, such as M2=0.86")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ratios = {}
    for item in args.scale:
        found = re.match(r"^(M\d)=([0-9.]+)$", item)
        if not found:
            sys.exit(f"rc rules: {item} is not LAYER=FACTOR")
        ratios[found.group(1)] = float(found.group(2))
    rows = rc_compare.write_scaled_rules(args.rules, args.output, ratios)
    if rows == 0:
        sys.exit(f"rc rules: no capacitance row of {args.rules} was scaled")
    print(f"{args.output}: {rows} capacitance rows scaled, " + ", ".join(f"{k} x{v:g}" for k, v in sorted(ratios.items())))


if __name__ == "__main__":
    main()
