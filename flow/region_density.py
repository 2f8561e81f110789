#!/usr/bin/env python3
"""Cell density of each floorplan region in a placed DEF: cell area over the area left free by macros and halos."""
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    masters = lefdef.read_lef(args.lef)
    design = lefdef.read_def(args.def_file)
    halo = plan["halo"]

    blocked = []
    cells = []
    for component in design.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            box = lefdef.placed_box(component, master)
            blocked.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        elif component.status != "UNPLACED" and not component.master.startswith("TAPCELL"):
            cells.append((component.x, component.y, component.x + master.width, component.y + master.height))
    if not cells:
        sys.exit("density: the DEF has no placed cells")

    regions = dict(plan["regions"])
    regions["core"] = plan["core"]
    print(f"{'region':<16} {'size um':>15} {'free um2':>9} {'cells um2':>9} {'density':>7}")
    for name, box in regions.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        # halos of neighbouring macros overlap, so the blocked area is counted on a fine grid
        free = area - blocked_area(box, blocked)
        used = sum(lefdef.overlap_area(box, cell) for cell in cells)
        size = f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}"
        density = f"{used / free:.0%}" if free > 1.0 else "-"
        print(f"{name:<16} {size:>15} {free:9.0f} {used:9.0f} {density:>7}")


def blocked_area(box, blocked, step=0.27):
    columns = max(1, int((box[2] - box[0]) / step))
    rows = max(1, int((box[3] - box[1]) / step))
    width = (box[2] - box[0]) / columns
    height = (box[3] - box[1]) / rows
    covered = 0
    nearby = [b for b in blocked if lefdef.overlap_area(box, b) > 0]
    for row in range(rows):
        y = box[1] + (row + 0.5) * height
        for column in range(columns):
            x = box[0] + (column + 0.5) * width
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in nearby):
                covered += 1
    return covered * width * height


if __name__ == "__main__":
    main()
