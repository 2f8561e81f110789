#!/usr/bin/env python3
"""Pins of two abstract views compared: the same signal pins, each on the same edge, in the same
order along each edge. Supply pins are left out. Exit 1 on any difference."""
import argparse
import sys

SUPPLIES = ("VDD", "VSS")


def read_pins(path):
    size = None
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "RECT" and name and name not in pins:
                pins[name] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None:
        sys.exit(f"compare pins: no SIZE in {path}")
    return size, {pin: box for pin, box in pins.items() if pin not in SUPPLIES}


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
