#!/usr/bin/env python3
"""Traces the scan chains of a stitched seamount netlist and writes their lengths and inversions for the shift testbench."""
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER})?\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, and the driver of each net."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        found = STATEMENT.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        cell, name = found.group(1), plain(found.group(2))
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(found.group(3)) if net}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers.setdefault(net, []).append(name)
    return instances, drivers


def trace(index, instances, drivers):
    """Walks back from scan_out[index] to scan_in[index], returning flops, inverters and a fault."""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net.startswith("scan_in["):
            return flops, inverters, f"reaches {net}"
        driven_by = drivers.get(net, [])
        if len(driven_by) != 1:
            where = f"after {flops[-1]}" if flops else "at scan_out"
            return flops, inverters, f"net {net} {where} has {len(driven_by)} drivers"
        name = driven_by[0]
        if name in seen:
            return flops, inverters, f"loops at {name}"
        seen.add(name)
        cell, pins = instances[name]
        if cell.startswith("SDFH"):
            flops.append(name)
            inverters += 1
            pin = "SI"
        elif cell.startswith(("BUF", "HB")):
            pin = "A"
        elif cell.startswith("INV"):
            inverters += 1
            pin = "A"
        else:
            return flops, inverters, f"net {net} is driven by {cell} {name}"
        if pin not in pins:
            return flops, inverters, f"pin {pin} of {name} is open"
        net = pins[pin]
    return flops, inverters, ""


def read_report(path):
    """Flop counts of the stitcher's chain report, by chain."""
    counts = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"scan chains: unparsed line in {path}: {line}")
        counts[int(fields[0])] = int(fields[2])
    if sorted(counts) != list(range(CHAINS)):
        sys.exit(f"scan chains: {path} lists chains {sorted(counts)}, not 0 to {CHAINS - 1}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", help="the stitcher's scan_chains.txt, whose lengths the chains must have")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    if not scan_flops:
        sys.exit(f"scan chains: no scan flops in {args.netlist}")
    reported = read_report(args.report) if args.report else None

    faults = []
    lengths = []
    inversions = []
    chained = {}
    print(f"{'chain':<6}{'traced':>7}{'expected':>10}{'inverters':>11}  fault")
    for index in range(CHAINS):
        flops, inverters, fault = trace(index, instances, drivers)
        for flop in flops:
            chained.setdefault(flop, []).append(index)

        # The expected length is the stitcher's where it is given. A chain that does not trace
        # to its scan_in is still simulated, counting one inversion a reported flop.
        expected = reported[index] if reported else len(flops)
        if fault:
            inverters += expected - len(flops)
            faults.append(f"chain {index}: {fault}")
        elif expected != len(flops):
            faults.append(f"chain {index}: {len(flops)} flops, the stitcher reports {expected}")
        lengths.append(expected)
        inversions.append(inverters % 2)
        print(f"{index:<6}{len(flops):>7}{expected:>10}{inverters:>11}  {fault}")

    unchained = sorted(scan_flops - set(chained))
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    shared = sorted(flop for flop, chains in chained.items() if len(chains) > 1)
    if shared:
        faults.append(f"{len(shared)} flops are on two chains, such as {shared[0]}")

    Path(args.header).parent.mkdir(parents=True, exist_ok=True)
    Path(args.header).write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")

    print(f"\n{len(scan_flops)} scan flops, {len(chained)} on chains")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
