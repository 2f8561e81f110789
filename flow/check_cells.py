#!/usr/bin/env python3
"""Threshold-voltage share and utilization of a layout, from its DEF and the LEFs."""
import argparse
import sys

from lefdef import read_def, read_lef

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavour(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    options = parser.parse_args()

    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    if not design.components or not design.rows:
        print(f"check_cells: no components or rows in {options.def_file}")
        return 1

    counts = {"LVT": 0, "SLVT": 0, "RVT": 0}
    physical = 0
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        if master.kind.startswith("BLOCK"):
            macro_area += master.area
            continue
        if any(component.master.startswith(prefix) for prefix in PHYSICAL):
            physical += 1
            if component.master.startswith("TAPCELL"):
                cell_area += master.area
            continue
        kind = flavour(component.master)
        if kind is None:
            unknown.add(component.master)
            continue
        counts[kind] += 1
        cell_area += master.area
    if unknown:
        print("check_cells: masters not found in the LEFs or of no known flavour: " + ", ".join(sorted(unknown)[:10]))
        return 1

    # the core is the box around every row, macros inside it included
    height = masters_row_height(masters)
    x0 = min(x for x, _, _, _ in design.rows)
    y0 = min(y for _, y, _, _ in design.rows)
    x1 = max(x + count * step for x, _, count, step in design.rows)
    y1 = max(y + height for _, y, _, _ in design.rows)
    core_area = (x1 - x0) * (y1 - y0)
    logic = sum(counts.values())
    slvt_pct = 100.0 * counts["SLVT"] / logic
    print(f"cells      {logic} standard cells: {counts['LVT']} LVT, {counts['SLVT']} SLVT, {counts['RVT']} RVT; "
          f"{physical} taps, fill and decap left out")
    print(f"slvt       {slvt_pct:.1f}% of standard cells (limit {options.max_slvt_pct:g}%)")
    print(f"utilization {100.0 * (cell_area + macro_area) / core_area:.1f}% "
          f"(cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {x1 - x0:.3f} x {y1 - y0:.3f} um)")
    if slvt_pct > options.max_slvt_pct:
        print("check_cells: SLVT share over the limit")
        return 1
    return 0


def masters_row_height(masters):
    # ASAP7 rows are one 7.5-track cell high: take it from a tap cell
    for name, master in masters.items():
        if name.startswith("TAPCELL"):
            return master.height
    raise SystemExit("check_cells: no tap cell in the LEFs to give the row height")


if __name__ == "__main__":
    sys.exit(main())
