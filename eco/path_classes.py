#!/usr/bin/env python3
"""Failing setup endpoints of a grade dump by class: count, worst slack, total negative slack, distinct cells."""
import argparse
import re
import sys

from choose_speed import read_grade_dump

# first match wins; each pattern is tried on "start -> end"
CLASSES = [
    ("rounder", r"-> \S*u_rounder\."),
    ("divider", r"-> \S*u_divider\."),
    ("weighted price", r"-> \S*u_level_file\.\S*term_q"),
    ("lot count", r"-> \S*u_level_file\.\S*count_q"),
    ("bank read through the crossbar", r"^u_ladder\.\S*u_macro/"),
    ("definition table read", r"^u_def\.\S*u_macro/"),
    ("trigger table read", r"^u_ingress\.u_trigger\.u_macro/"),
    ("book bank read", r"^u_book\.\S*u_macro/"),
    ("book bank write", r"-> u_book\.\S*u_macro/"),
    ("SRAM input", r"-> \S*u_macro/"),
    ("update port", r"(^upd_|-> upd_)"),
    ("quote port", r"(^quote_|-> quote_)"),
    ("host port", r"(^host_|-> host_)"),
    ("scan", r"(^scan_|-> scan_|/SI$)"),
    ("allocator", r"-> \S*u_allocator\."),
]


def classify(start, end, by_lane=False):
    text = f"{start} -> {end}"
    for name, pattern in CLASSES:
        if re.search(pattern, text):
            break
    else:
        name = "other"
    lane = re.search(r"u_lane(\d)\.", end)
    if by_lane and lane:
        name = f"{name}, lane {lane.group(1)}"
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="setup dumps of eco/grade_dump.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="endpoints with slack under this, ps")
    parser.add_argument("--by-lane", action="store_true", help="a class of each pricing lane's endpoints")
    options = parser.parse_args()

    rows = {}
    all_cells = set()
    all_lvt = set()
    for path in options.dumps:
        header, paths, _, _ = read_grade_dump(path)
        print(f"{path}: mode {header['mode'][0]}, corner {header['corner'][0]}, period "
              f"{float(header['period'][0]):.0f} ps, worst setup {header['worst'][1]} ps, tns {header['worst'][2]} ps")
        # The worst path to an endpoint names its class; later paths to it add their cells.
        seen = {}
        for item in paths:
            if item["slack"] >= options.below:
                continue
            if item["end"] in seen:
                name = seen[item["end"]]
                row = rows[name]
            else:
                name = classify(item["start"], item["end"], options.by_lane)
                seen[item["end"]] = name
                row = rows.setdefault(name, {"count": 0, "worst": 0.0, "tns": 0.0, "cells": set(), "lvt": set()})
                row["count"] += 1
                row["worst"] = min(row["worst"], item["slack"])
                row["tns"] += min(item["slack"], 0.0)
            for _, cell, master, _ in item["cells"]:
                row["cells"].add(cell)
                if master.endswith("_ASAP7_75t_L"):
                    row["lvt"].add(cell)
    if not rows:
        print(f"no endpoint under {options.below:g} ps")
        return 0

    print(f"{'class':<32}{'endpoints':>10}{'worst ps':>10}{'tns ps':>10}{'cells':>8}{'lvt':>6}")
    order = [name for name, _ in CLASSES + [("other", "")]]
    for name in sorted(rows, key=lambda item: (order.index(item.split(",")[0]), item)):
        row = rows[name]
        all_cells |= row["cells"]
        all_lvt |= row["lvt"]
        print(f"{name:<32}{row['count']:>10}{row['worst']:>10.1f}{row['tns']:>10.0f}"
              f"{len(row['cells']):>8}{len(row['lvt']):>6}")
    total = sum(row["count"] for row in rows.values())
    tns = sum(row["tns"] for row in rows.values())
    worst = min(row["worst"] for row in rows.values())
    print(f"{'all':<32}{total:>10}{worst:>10.1f}{tns:>10.0f}{len(all_cells):>8}{len(all_lvt):>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
