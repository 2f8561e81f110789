#!/usr/bin/env python3
"""Fences that keep each pricing lane of the two-lane derivative together in global placement.

The bid lane takes the north half of the middle band and a strip of the east region beside it,
the ask lane the south halves. A strip along the middle of the band stays open for the fetch
unit and the crossbar, which feed both lanes, and the rest of the east region for the quote
and book logic. The strips are sized so that the lanes' cells fill the fences to --density."""
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402
import lane_map  # noqa: E402
import lefdef  # noqa: E402

LANES = (("lane0", "bid", "north"), ("lane1", "ask", "south"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--density", type=float, default=0.62, help="lane cells over fence area")
    parser.add_argument("--gap", type=float, default=12.0, help="open strip along the middle of the band, um")
    parser.add_argument("--min-east", type=float, default=30.0, help="east region left open beside the book banks, um")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    masters = lefdef.read_lef(args.lef)
    instances, _ = lefdef.read_netlist(args.netlist)
    labels = lane_map.labels_from_netlist(args.netlist, masters)

    members = {lane: [] for lane, _, _ in LANES}
    area = {lane: 0.0 for lane, _, _ in LANES}
    for name, instance in instances.items():
        lane = labels.get(name)
        if lane in members and not masters[instance.master].kind.startswith("BLOCK"):
            members[lane].append(name)
            area[lane] += masters[floorplan.scan_twin(instance.master, masters)].area
    if not all(members.values()):
        sys.exit("lane fences: the netlist has fewer than two lanes")

    regions = plan["regions"]
    halo = plan["halo"]
    book_left = min(m["x"] for m in plan["macros"] if m["master"] == "fakeram_256x64" and "book" in m["role"])
    west, band_bottom, east, band_top = (regions["middle_south"][0], regions["middle_south"][1],
                                         regions["middle_north"][2], regions["middle_north"][3])
    middle = (band_bottom + band_top) / 2
    core = plan["core"]

    boxes = {}
    for lane, side, half in LANES:
        if half == "north":
            band = [west, middle + args.gap / 2, east, band_top - halo]
            strip_low, strip_high = middle + args.gap / 2, core[3]
        else:
            band = [west, band_bottom + halo, east, middle - args.gap / 2]
            strip_low, strip_high = core[1], middle - args.gap / 2
        band_area = (band[2] - band[0]) * (band[3] - band[1])
        strip_width = (area[lane] / args.density - band_area) / (strip_high - strip_low)
        strip_width = floorplan.snap(strip_width, floorplan.X_GRID, floorplan.math.ceil)
        if east + strip_width > book_left - halo - args.min_east:
            sys.exit(f"lane fences: the {side} lane's strip of {strip_width:.1f} um leaves the east region too narrow")
        strip = [east, strip_low, round(east + strip_width, 4), strip_high]
        boxes[lane] = [[round(v, 4) for v in band], strip]
        fence_area = band_area + strip_width * (strip_high - strip_low)
        print(f"{lane} ({side}): {len(members[lane])} cells, {area[lane]:.0f} um2 with scan flops, "
              f"fence {fence_area:.0f} um2 ({area[lane] / fence_area:.0%}), strip {strip_width:.1f} um east of the bank rows")

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# lane fences of {Path(args.netlist).name}, die coordinates in um, for global placement only\n")
        tcl.write("set lane_fences {\n")
        for lane, _, _ in LANES:
            box_text = " ".join("{" + " ".join(f"{v:g}" for v in box) + "}" for box in boxes[lane])
            tcl.write(f"  {{{lane} {{{box_text}}} {{\n")
            for name in sorted(members[lane]):
                tcl.write(f"    {{{name}}}\n")
            tcl.write("  }}\n")
        tcl.write("}\n")


if __name__ == "__main__":
    main()
