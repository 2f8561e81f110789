#!/usr/bin/env python3
"""Hold cells of a routed layout by what they delay: scan shift paths, SRAM inputs or functional paths."""
import argparse
import collections
import sys

from lefdef import read_def, read_lef

SCAN_PINS = ("SI", "SE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", action="append", default=[],
                        help="name prefix of a hold cell, with the stage that adds it, as PREFIX=STAGE")
    parser.add_argument("--cells", help="file of the names of cells added by the routed hold stage")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    stages = {}
    for entry in args.prefix:
        prefix, _, stage = entry.partition("=")
        stages[prefix] = stage or prefix
    routed = set()
    if args.cells:
        with open(args.cells) as names:
            routed = {line.split()[0] for line in names if line.strip()}

    def stage_of(name):
        if name in routed:
            return "routed"
        for prefix, stage in stages.items():
            if name.startswith(prefix) and name[len(prefix):].isdigit():
                return stage
        return None

    hold = {name: stage_of(name) for name in design.components}
    hold = {name: stage for name, stage in hold.items() if stage}
    if not hold:
        print(f"hold cells: none found in {args.def_file}")
        return 1
    missing = routed - set(design.components)
    if missing:
        print(f"hold cells: {len(missing)} cells of the routed stage are not in {args.def_file}")
        return 1

    # each cell's output net, and the pins that it drives
    drives = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance in hold:
                master = masters.get(design.components[instance].master)
                if master is None:
                    print(f"hold cells: no LEF master {design.components[instance].master}")
                    return 1
                if pin in master.outputs():
                    drives[instance] = net

    # Follow each cell's net through further hold cells to the pins that end the chain.
    def ends(instance, seen):
        found = []
        for load, pin in design.nets.get(drives.get(instance, ""), []):
            if load == instance or load in seen:
                continue
            if load in hold:
                found += ends(load, seen | {load})
            else:
                found.append((load, pin))
        return found

    counts = collections.Counter()
    areas = collections.Counter()
    for name, stage in hold.items():
        sinks = ends(name, {name})
        if not sinks:
            print(f"hold cells: {name} drives nothing")
            return 1
        classes = set()
        for load, pin in sinks:
            if load == "PIN":
                classes.add("output ports")
            elif design.components[load].master.startswith("fakeram"):
                classes.add("SRAM inputs")
            elif pin in SCAN_PINS:
                classes.add("scan shift")
            else:
                classes.add("functional")
        kind = "mixed" if len(classes) > 1 else classes.pop()
        area = masters[design.components[name].master].area
        for key in ((stage, kind), ("all", kind), (stage, "all"), ("all", "all")):
            counts[key] += 1
            areas[key] += area

    stage_names = sorted({stage for stage, _ in counts if stage != "all"}) + ["all"]
    kinds = ["scan shift", "functional", "SRAM inputs", "output ports", "mixed", "all"]
    print(f"hold cells of {args.def_file}: count (area in um2)")
    print(f"{'stage':<10}" + "".join(f"{kind:>20}" for kind in kinds))
    for stage in stage_names:
        print(f"{stage:<10}" + "".join(f"{counts[(stage, kind)]:>9} ({areas[(stage, kind)]:7.1f})" for kind in kinds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
