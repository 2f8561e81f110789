#!/usr/bin/env python3
"""Outline, regions, macro places and pin sides of seamount, written as Tcl for the floorplan stage."""
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
# x of cells and macros on sites and M1 tracks, y of macros on M4 tracks (their pins are on M4)
X_GRID = 0.108
Y_GRID = 0.048
# whole rows and whole M4 tracks, so that a macro flush with the top edge has its pins on tracks
HEIGHT_GRID = 2.16

# Logic is sorted into the plan's regions by the registers that it feeds. Registers keep their
# hierarchical names in the flat netlist, and other cells take the region of the nearest register.
UNIT_REGIONS = [
    (r"^u_(ingress|cfg|scheduler|def)\.", "west"),
    (r"^u_ladder\.", "channels"),
    (r"^u_(fetch|xbar)\.", "middle"),
    (r"^u_lane0\.(g_leg|g_job_bank|g_triple)", "middle"),
    (r"^g_lane1\.u_lane1\.(g_leg|g_job_bank|g_triple)", "middle"),
    (r"^u_lane0\.", "east"),
    (r"^g_lane1\.u_lane1\.", "east"),
    (r"^u_(book|quote|snapshot|host)\.", "east"),
    (r"^u_(core|host)_reset\.", "middle"),
]


def snap(value, grid, how=round):
    nudge = {math.floor: 1e-6, math.ceil: -1e-6}.get(how, 0.0)
    return round(how(value / grid + nudge) * grid, 4)


def scan_twin(master, masters):
    """SDFHxN for DFFHQNxN, the flop that the floorplan stage swaps in."""
    found = re.match(r"DFFHQNx(\d)_(\w+)", master)
    if not found:
        return master
    twin = f"SDFHx{found.group(1)}_{found.group(2)}"
    return twin if twin in masters else master


def region_of(name):
    for pattern, region in UNIT_REGIONS:
        if re.match(pattern, name):
            return region
    return None


def logic_by_region(instances, masters):
    """Cell area of each region, with every flop at the size of its scan twin."""
    drivers = {}
    for instance in instances.values():
        master = masters[instance.master]
        for pin in master.outputs():
            if pin in instance.pins:
                drivers[instance.pins[pin]] = instance.name

    labels = {}
    queue = collections.deque()
    for instance in instances.values():
        label = region_of(instance.name)
        if label:
            labels[instance.name] = label
            queue.append(instance.name)
    while queue:
        name = queue.popleft()
        instance = instances[name]
        for pin in masters[instance.master].inputs():
            driver = drivers.get(instance.pins.get(pin))
            if driver and driver not in labels:
                labels[driver] = labels[name]
                queue.append(driver)

    areas = collections.Counter()
    for instance in instances.values():
        master = masters[instance.master]
        if master.kind.startswith("BLOCK"):
            continue
        areas[labels.get(instance.name, "other")] += masters[scan_twin(instance.master, masters)].area
    return areas


def find_macros(instances, masters):
    """Macros by master and name: ladder banks by group and side, book banks by side, the two tables."""
    ladder = {}
    book = {}
    trigger = []
    definitions = []
    for instance in instances.values():
        if not masters[instance.master].kind.startswith("BLOCK"):
            continue
        name = instance.name
        side = re.search(r"(bid|ask)", name)
        group = re.search(r"_g(\d)_", name)
        if instance.master == "fakeram_256x64" and "ladder" in name and side and group:
            ladder[(int(group.group(1)), side.group(1))] = name
        elif instance.master == "fakeram_256x64" and "book" in name and side:
            book[side.group(1)] = name
        elif instance.master == "fakeram7_128x64":
            trigger.append(name)
        elif instance.master == "fakeram7_64x256":
            definitions.append(name)
        else:
            sys.exit(f"floorplan: macro {name} ({instance.master}) has no place in the plan")
    if len(ladder) != 8 or len(book) != 2 or len(trigger) != 1 or len(definitions) != 1:
        sys.exit(f"floorplan: expected 8 ladder banks, 2 book banks and 2 tables, found "
                 f"{len(ladder)}, {len(book)}, {len(trigger)} and {len(definitions)}")
    return ladder, book, trigger[0], definitions[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.6, help="width over height")
    parser.add_argument("--core", help="fixed core outline WIDTHxHEIGHT in um, in place of the one from --utilization")
    parser.add_argument("--halo", type=float, default=2.16)
    parser.add_argument("--channel", type=float, default=15.12)
    parser.add_argument("--margin", type=float, default=2.16, help="core to die edge")
    parser.add_argument("--min-row", type=float, default=14.0, help="narrowest row piece that gets taps")
    args = parser.parse_args()

    masters = lefdef.read_lef(args.lef)
    instances, ports = lefdef.read_netlist(args.netlist)
    missing = sorted({instance.master for instance in instances.values()} - set(masters))
    if missing:
        sys.exit(f"floorplan: no LEF for {', '.join(missing)}")

    # outline
    macro_area = sum(masters[i.master].area for i in instances.values() if masters[i.master].kind.startswith("BLOCK"))
    region_area = logic_by_region(instances, masters)
    cell_area = sum(region_area.values())
    if args.core:
        width, height = (float(value) for value in args.core.lower().split("x"))
        if abs(snap(width, X_GRID) - width) > 1e-6 or abs(snap(height, HEIGHT_GRID) - height) > 1e-6:
            sys.exit(f"floorplan: core {args.core} is off the {X_GRID} x {HEIGHT_GRID} um grid")
    else:
        core_area = (cell_area + macro_area) / args.utilization
        height = snap(math.sqrt(core_area / args.aspect), HEIGHT_GRID)
        width = snap(core_area / height, X_GRID)
    utilization = (cell_area + macro_area) / (width * height)

    ladder, book, trigger, definitions = find_macros(instances, masters)
    bank = masters["fakeram_256x64"]
    table = masters[instances[trigger].master]
    definition = masters[instances[definitions].master]
    halo = args.halo
    gap = 2 * halo

    # bank rows: two mirrored pairs facing their channels, pairs back to back
    pair_step = snap(bank.width + args.channel, X_GRID, math.ceil)
    pair_pitch = snap(pair_step + bank.width + gap, X_GRID, math.ceil)
    row_length = pair_pitch + pair_step + bank.width

    # West band: the definition table flush with the west edge, the trigger table against the
    # back of the first north bank with a full tap row to its west. The rest goes to the east
    # region, split so that both run at the same density.
    west_least = max(definition.width + halo + args.min_row,
                     args.min_row + halo + table.width + gap)
    east_least = args.min_row + halo + bank.width
    west_blocked = (definition.width + halo) * (definition.height + 2 * halo) + (table.width + gap) * (table.height + halo)
    east_blocked = 2 * (bank.width + halo) * (bank.height + halo)
    spare = width - row_length
    west_logic, east_logic = region_area["west"], region_area["east"]
    west_width = (west_logic * (spare * height - east_blocked) + east_logic * west_blocked) / (height * (west_logic + east_logic))
    west_width = snap(min(max(west_width, west_least), spare - east_least), X_GRID)
    row_start = west_width
    row_end = row_start + row_length
    if width - row_end < east_least:
        sys.exit(f"floorplan: east region of {width - row_end:.1f} um is too narrow")

    middle_bottom = bank.height
    middle_top = height - bank.height
    if middle_top - middle_bottom < definition.height + 2 * halo:
        sys.exit(f"floorplan: a core {height:.1f} um tall leaves no room for the definition table between the bank rows")
    macros = []

    def place(name, x, y, orient, role):
        macros.append({"name": name, "master": instances[name].master, "role": role,
                       "x": round(x, 4), "y": round(y, 4), "orient": orient})

    # Pairs: the west bank of a pair is mirrored so that both face the channel between them.
    channels = []
    for row, side, y in (("north", "bid", height - bank.height), ("south", "ask", 0.0)):
        for pair, groups in enumerate(((0, 1), (2, 3))):
            left = row_start + pair * pair_pitch
            right = left + pair_step
            place(ladder[(groups[0], side)], left, y, "MY", f"ladder {row}")
            place(ladder[(groups[1], side)], right, y, "R0", f"ladder {row}")
            channels.append({"name": f"channel_{row}_{pair}", "box": [left + bank.width, y, right, y + bank.height]})

    book_x = snap(width - bank.width, SITE_WIDTH, math.floor)
    place(book["bid"], book_x, height - bank.height, "R0", "book north-east")
    place(book["ask"], book_x, 0.0, "R0", "book south-east")

    trigger_x = snap(row_start - gap - table.width, SITE_WIDTH, math.floor)
    place(trigger, trigger_x, snap(height - table.height, Y_GRID, math.floor), "R0", "trigger west")
    definition_y = snap((middle_bottom + middle_top - definition.height) / 2, Y_GRID)
    place(definitions, 0.0, definition_y, "MY", "definitions west")

    # regions, core coordinates
    middle_half = (middle_bottom + middle_top) / 2
    regions = {
        "west": [0.0, 0.0, west_width, height],
        "north_row": [row_start, middle_top, row_end, height],
        "south_row": [row_start, 0.0, row_end, middle_bottom],
        "middle_north": [row_start, middle_half, row_end, middle_top],
        "middle_south": [row_start, middle_bottom, row_end, middle_half],
        "east_north": [row_end, height / 2, width, height],
        "east_south": [row_end, 0.0, width, height / 2],
    }
    for channel in channels:
        regions[channel["name"]] = channel["box"]

    # Pins, die coordinates. Ports are matched by name, so a new port lands on its interface's edge.
    margin = args.margin
    corner = 2.0
    port_names = sorted(ports)

    def named(pattern):
        return [name for name in port_names if re.match(pattern, name)]

    definition_low = margin + definition_y - halo
    definition_high = margin + definition_y + definition.height + halo
    centre = margin + width / 2
    south_channels = [c["box"] for c in channels if c["name"].startswith("channel_south")]
    clock_channel = min(south_channels, key=lambda box: abs((box[0] + box[2]) / 2 - width / 2))
    pins = [
        {"ports": named(r"upd_(valid|ready)$") + [f"upd_data[{bit}]" for bit in range(64, 128)],
         "edge": "left", "range": [definition_high, margin + height - corner]},
        {"ports": [f"upd_data[{bit}]" for bit in range(64)],
         "edge": "left", "range": [margin + corner, definition_low]},
        {"ports": named(r"quote_"), "edge": "right",
         "range": [margin + middle_bottom + halo, margin + middle_top - halo]},
        {"ports": named(r"host_"), "edge": "top",
         "range": [margin + (row_end + book_x) / 2, margin + book_x - halo]},
        {"ports": named(r"(clk|rst_n)$"), "edge": "bottom",
         "range": [margin + clock_channel[0] + halo, margin + clock_channel[2] - halo]},
        {"ports": named(r"scan_"), "edge": "bottom",
         "range": [margin + row_end + halo, margin + book_x - halo]},
    ]
    placed_ports = {port for group in pins for port in group["ports"]}
    if placed_ports != set(port_names):
        sys.exit("floorplan: ports without a side: " + " ".join(sorted(set(port_names) - placed_ports)))

    plan = {
        "utilization_target": args.utilization,
        "utilization": round(utilization, 4),
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "core": [margin, margin, round(margin + width, 4), round(margin + height, 4)],
        "die": [0.0, 0.0, round(2 * margin + width, 4), round(2 * margin + height, 4)],
        "halo": halo,
        "min_row": args.min_row,
        "x_grid": SITE_WIDTH,
        "y_grid": Y_GRID,
        "macro_orients": ["R0", "MY"],
        "regions": {name: [round(v + margin, 4) for v in box] for name, box in regions.items()},
        "region_logic": {name: round(area, 1) for name, area in sorted(region_area.items())},
        "macros": [dict(m, x=round(m["x"] + margin, 4), y=round(m["y"] + margin, 4)) for m in macros],
        "pins": pins,
        "pin_layers": {"horizontal": "M4", "vertical": "M5"},
    }
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# floorplan of {Path(args.netlist).name}, {utilization:.1%} of the core\n")
        tcl.write(f"set die_area {{{' '.join(f'{v:g}' for v in plan['die'])}}}\n")
        tcl.write(f"set core_area {{{' '.join(f'{v:g}' for v in plan['core'])}}}\n")
        tcl.write(f"set macro_halo {halo}\n")
        tcl.write(f"set min_row_width {args.min_row}\n\n")
        tcl.write("set macro_places {\n")
        for macro in plan["macros"]:
            tcl.write(f"    {{{macro['name']} {macro['x']:g} {macro['y']:g} {macro['orient']}}}\n")
        tcl.write("}\n\n")
        tcl.write("set pin_groups {\n")
        for group in pins:
            names = " ".join(group["ports"])
            tcl.write(f"    {{{group['edge']} {group['range'][0]:.3f} {group['range'][1]:.3f} {{{names}}}}}\n")
        tcl.write("}\n")

    print(f"cells {cell_area:9.1f} um2 with scan flops, macros {macro_area:9.1f} um2")
    print(f"core  {width:.3f} x {height:.3f} um = {width * height:.1f} um2, aspect {width / height:.2f}, "
          f"utilization {utilization:.1%}, {'outline fixed' if args.core else 'outline from this netlist'}")
    print(f"die   {plan['die'][2]:.3f} x {plan['die'][3]:.3f} um = {plan['die'][2] * plan['die'][3]:.1f} um2")
    print(f"west band {west_width:.2f} um, bank rows {row_length:.2f} um, east region {width - row_end:.2f} um, "
          f"middle band {middle_top - middle_bottom:.2f} um")
    for name, area in sorted(region_area.items()):
        print(f"  logic for {name:9s} {area:9.1f} um2")


if __name__ == "__main__":
    main()
