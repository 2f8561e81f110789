#!/usr/bin/env python3
"""Pins of two abstract views compared: the same signal pins, each on the same edge, in the same
order along each edge. Supply pins are left out. Exit 1 on any difference."""
import argparse
import sys

from lefdef import read_lef

SUPPLIES = ("VDD", "VSS")


def read_pins(path):
    masters = read_lef([path])
    if len(masters) != 1:
        sys.exit(f"compare pins: {path} holds {len(masters)} macros, not one abstract")
    master = next(iter(masters.values()))
    if not master.width:
        sys.exit(f"compare pins: no SIZE in {path}")
    boxes = {pin: tuple(box[1:]) for pin, box in master.pin_boxes.items() if pin not in SUPPLIES}
    return (master.width, master.height), boxes


def edges(size, pins):
    width, height = size
    along = {}
    for pin, (x0, y0, x1, y1) in pins.items():
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(gaps, key=gaps.get)
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        along.setdefault(edge, []).append((position, pin))
    return {edge: [pin for _, pin in sorted(found)] for edge, found in along.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF whose pins are kept")
    parser.add_argument("other", help="LEF that must keep them")
    args = parser.parse_args()

    reference = edges(*read_pins(args.reference))
    other = edges(*read_pins(args.other))
    failed = 0
    for edge in sorted(set(reference) | set(other)):
        kept = reference.get(edge, [])
        found = other.get(edge, [])
        if kept == found:
            print(f"{edge:6s} {len(found):4d} pins, same pins in the same order")
            continue
        failed += 1
        missing = sorted(set(kept) - set(found))
        extra = sorted(set(found) - set(kept))
        first = next((index for index, (a, b) in enumerate(zip(kept, found)) if a != b), min(len(kept), len(found)))
        print(f"{edge:6s} {len(found):4d} pins against {len(kept)}: {len(missing)} missing, {len(extra)} extra,"
              f" order differs from pin {first}")
    if failed:
        print(f"PINS DIFFER on {failed} edges")
        return 1
    print("PINS SAME")
    return 0


if __name__ == "__main__":
    sys.exit(main())
