#!/usr/bin/env python3
"""Insertion and skew of each clock at its register and SRAM clock pins, per corner."""

import argparse
import sys
from collections import defaultdict


def read_arrivals(path):
    corner = None
    wires = None
    expected = None
    arrivals = defaultdict(list)
    problems = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "wires" and len(fields) == 2:
                wires = fields[1]
            elif fields[0] == "pins" and len(fields) == 2:
                expected = int(fields[1])
            elif fields[0] == "error":
                problems.append(f"{path}:{number}: {line.strip()}")
            elif len(fields) == 5:
                clock, master, pin, arrival, slew = fields
                kind = "sram" if master.startswith("fakeram") else "flop"
                arrivals[clock].append((float(arrival), float(slew), kind, pin))
            else:
                problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
    found = sum(len(pins) for pins in arrivals.values())
    if corner is None or wires is None:
        problems.append(f"{path}: no corner or wires line")
    else:
        corner = f"{corner}/{wires}"
    if expected is None:
        problems.append(f"{path}: no pin count, the report is cut short")
    elif expected != found:
        problems.append(f"{path}: {found} pins read, {expected} written")
    if not found:
        problems.append(f"{path}: no clock pins")
    return corner, arrivals, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="arrival reports, one for each corner")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, on the mean arrival")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, latest less earliest arrival")
    parser.add_argument("--clocks", default="clk,host_clk", help="clocks that must be present")
    parser.add_argument("--pins", help="exact clock pin count of each clock, as CLOCK=COUNT,...")
    parser.add_argument("--beside", help="an earlier output of this check, whose figures are shown beside")
    args = parser.parse_args()

    expected_pins = {}
    if args.pins:
        for entry in args.pins.split(","):
            clock, _, count = entry.partition("=")
            expected_pins[clock] = int(count)
    earlier = {}
    if args.beside:
        with open(args.beside) as listing:
            for line in listing:
                fields = line.split()
                if len(fields) == 10 and fields[0] != "clock":
                    earlier[(fields[0], fields[1])] = (int(fields[2]), float(fields[4]), float(fields[7]))
        if not earlier:
            print(f"FAIL {args.beside}: no figures read")
            return 1

    failures = []
    beside = []
    print(f"{'clock':9} {'corner':22} {'pins':>6} {'srams':>5} {'mean ps':>8} {'min ps':>8} "
          f"{'max ps':>8} {'skew ps':>8} {'sram ps':>15} {'slew ps':>8}")
    for path in args.reports:
        corner, arrivals, problems = read_arrivals(path)
        failures += problems
        for clock in args.clocks.split(","):
            if clock not in arrivals:
                failures.append(f"{path}: clock {clock} has no pins")
        for clock, pins in sorted(arrivals.items()):
            times = [arrival for arrival, _, _, _ in pins]
            srams = [arrival for arrival, _, kind, _ in pins if kind == "sram"]
            mean = sum(times) / len(times)
            skew = max(times) - min(times)
            sram_range = f"{min(srams):.1f}-{max(srams):.1f}" if srams else "-"
            print(f"{clock:9} {corner:22} {len(pins):6d} {len(srams):5d} {mean:8.1f} {min(times):8.1f} "
                  f"{max(times):8.1f} {skew:8.1f} {sram_range:>15} {max(s for _, s, _, _ in pins):8.1f}")
            if clock in expected_pins and len(pins) != expected_pins[clock]:
                failures.append(f"{clock} at {corner}: {len(pins)} clock pins, not {expected_pins[clock]}")
            if earlier:
                if (clock, corner) not in earlier:
                    failures.append(f"{clock} at {corner}: not in {args.beside}")
                else:
                    count, earlier_mean, earlier_skew = earlier[(clock, corner)]
                    beside.append(f"{clock:9} {corner:22} {count:6d} {earlier_mean:8.1f} {earlier_skew:8.1f} "
                                  f"{mean - earlier_mean:+8.1f} {skew - earlier_skew:+8.1f}")
            if mean > args.max_insertion:
                failures.append(f"{clock} at {corner}: insertion {mean:.1f} ps over {args.max_insertion:g} ps")
            if skew > args.max_skew:
                early = min(pins)
                late = max(pins)
                failures.append(f"{clock} at {corner}: skew {skew:.1f} ps over {args.max_skew:g} ps "
                                f"({early[3]} {early[0]:.1f} ps, {late[3]} {late[0]:.1f} ps)")
    if beside:
        print(f"\nbeside {args.beside}")
        print(f"{'clock':9} {'corner':22} {'pins':>6} {'mean ps':>8} {'skew ps':>8} {'d mean':>8} {'d skew':>8}")
        print("\n".join(beside))
    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    print(f"PASS insertion at most {args.max_insertion:g} ps and skew at most {args.max_skew:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
