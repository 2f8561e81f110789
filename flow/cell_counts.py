#!/usr/bin/env python3
"""Cell counts of a flat netlist: standard cells, flops, clock gates, buffers, macros and the SLVT share."""
import argparse
import collections
import gzip
import re
import sys

MACROS = ("fakeram",)
FLOPS = ("DFF", "SDF", "ASYNC_DFF")
LATCHES = ("DHL", "DLL")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def instances(netlist, top):
    with open(netlist) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"module {top} not found in {netlist}")
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1", "tri"}
    counts = collections.Counter()
    for statement in body.group(1).split(";"):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement, re.S)
        if found and found.group(1) not in keywords:
            counts[found.group(1)] += 1
    return counts


def kind(cell):
    if cell.startswith(MACROS):
        return "macros"
    if cell.startswith(FLOPS):
        return "flops"
    if cell.startswith(LATCHES):
        return "latches"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith(("TIEHI", "TIELO")):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="seamount")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files for the areas")
    args = parser.parse_args()

    counts = instances(args.netlist, args.top)
    areas = liberty_areas(args.lib)
    unknown = sorted(cell for cell in counts if args.lib and cell not in areas)
    if unknown:
        sys.exit(f"cells without a Liberty area: {' '.join(unknown)}")

    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    for cell, count in counts.items():
        by_kind[kind(cell)] += count
        area_by_kind[kind(cell)] += count * areas.get(cell, 0.0)

    standard = sum(count for cell, count in counts.items() if kind(cell) not in ("macros", "physical"))
    slvt = sum(count for cell, count in counts.items() if cell.endswith("_SL"))
    standard_area = sum(area for name, area in area_by_kind.items() if name not in ("macros", "physical"))

    print(f"{'kind':<14}{'cells':>9}{'area um2':>12}")
    for name in ("flops", "clock gates", "latches", "buffers", "inverters", "ties", "logic", "physical", "macros"):
        if by_kind[name] or name in ("flops", "buffers", "macros"):
            print(f"{name:<14}{by_kind[name]:>9}{area_by_kind[name]:>12.1f}")
    print(f"{'standard':<14}{standard:>9}{standard_area:>12.1f}")
    print(f"{'all':<14}{sum(counts.values()):>9}{sum(area_by_kind.values()):>12.1f}")
    share = 100.0 * slvt / standard if standard else 0.0
    print(f"SLVT cells {slvt} of {standard} standard cells ({share:.1f}%)")


if __name__ == "__main__":
    main()
