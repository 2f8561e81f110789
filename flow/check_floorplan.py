#!/usr/bin/env python3
"""Holds a placed seamount DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

TOLERANCE = 0.0005
ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}
LAYERS = [f"M{index}" for index in range(1, 8)]
CORE_CHAINS = 7
CORE_CLOCK = "clk"
HOST_CLOCK = "host_clk"
ASYNCHRONOUS_INPUTS = {"rst_n", "host_rst_n"}
# Rules of the interface, held independently of the plan's own pin ranges
PIN_SIDES = [
    (r"upd_", "left"),
    (r"quote_", "right"),
    (r"host_", "top"),
    (r"(clk|rst_n)$", "bottom"),
    (r"scan_", "bottom"),
]


class Checks:
    def __init__(self):
        self.results = []

    def add(self, name, misses, detail):
        self.results.append((name, misses, detail))

    def report(self):
        width = max(len(name) for name, _, _ in self.results)
        failed = 0
        for name, misses, detail in self.results:
            verdict = "ok" if not misses else "MISS"
            failed += bool(misses)
            print(f"{name:<{width}}  {verdict:4}  {detail}")
            for miss in misses[:10]:
                print(f"{'':<{width}}        {miss}")
            if len(misses) > 10:
                print(f"{'':<{width}}        and {len(misses) - 10} more")
        print(f"\n{len(self.results) - failed} checks passed, {failed} missed")
        return failed


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) * grid < TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True, help="floorplan plan JSON")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="flow settings that name the routing layers")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the outline was sized from")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.6)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    masters = lefdef.read_lef(args.lef)
    design = lefdef.read_def(args.def_file)
    checks = Checks()

    unknown = sorted({c.master for c in design.components.values()} - set(masters))
    if unknown:
        sys.exit(f"check: no LEF for {', '.join(unknown)}")
    if not design.components or not design.pins or not design.nets:
        sys.exit("check: the DEF has no components, pins or nets")

    macros = [c for c in design.components.values() if masters[c.master].kind.startswith("BLOCK")]
    cells = [c for c in design.components.values() if not masters[c.master].kind.startswith("BLOCK")]
    boxes = {c.name: lefdef.placed_box(c, masters[c.master]) for c in macros}
    core = plan["core"]
    halo = plan["halo"]

    # outline and utilization
    misses = []
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    if any(abs(a - b) > TOLERANCE for a, b in zip(design.die, plan["die"])):
        misses.append(f"die {design.die} is not the plan's {plan['die']}")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if not 0.9 * args.aspect <= core_width / core_height <= 1.1 * args.aspect:
        misses.append(f"core aspect {core_width / core_height:.2f} is not about {args.aspect}")
    netlist_area = 0.0
    instances, _ = lefdef.read_netlist(args.netlist)
    for instance in instances.values():
        found = re.match(r"DFFHQNx(\d)_(\w+)", instance.master)
        master = f"SDFHx{found.group(1)}_{found.group(2)}" if found else instance.master
        netlist_area += masters[master].area
    rows = design.rows
    row_box = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
               max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + 0.27)
    if any(abs(a - b) > TOLERANCE for a, b in zip(row_box, core)):
        misses.append(f"rows span {row_box}, not the plan's core {core}")
    netlist_utilization = netlist_area / ((row_box[2] - row_box[0]) * (row_box[3] - row_box[1]))
    if abs(netlist_utilization - args.utilization) > 0.01:
        misses.append(f"the netlist with scan flops fills {netlist_utilization:.1%} of the core, not {args.utilization:.0%}")
    if not on_grid(core_width, 0.054) or not on_grid(core_height, 0.27):
        misses.append(f"core {core_width:.3f} x {core_height:.3f} is not in whole sites and rows")
    placed_area = sum(masters[c.master].area for c in cells) + sum(masters[c.master].area for c in macros)
    checks.add("outline", misses,
               f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um "
               f"({core_width * core_height:.0f} um2), netlist {netlist_utilization:.1%}, "
               f"placed {placed_area / (core_width * core_height):.1%} with taps and repair")

    # macros: count, orientation, grid, flush edges and halos
    misses = []
    if len(macros) != 12:
        misses.append(f"{len(macros)} macros, not 12")
    for macro in macros:
        box = boxes[macro.name]
        if macro.orient not in ALLOWED_ORIENTS:
            misses.append(f"{macro.name} is oriented {macro.orient}")
        if macro.status not in ("FIXED", "FIRM", "COVER"):
            misses.append(f"{macro.name} is {macro.status}, not fixed")
        if not on_grid(box[0] - core[0], plan["x_grid"]) or not on_grid(box[1], plan["y_grid"]):
            misses.append(f"{macro.name} at ({box[0]}, {box[1]}) is off the site or M4 track grid")
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            misses.append(f"{macro.name} leaves the core")
        gaps = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if min(gaps) > plan["x_grid"]:
            misses.append(f"{macro.name} is not flush with a core edge (nearest {min(gaps):.3f} um)")
        # The pins are on the west edge in R0 and on the east edge in MY: something other
        # than the core edge or a macro must lie in front of them.
        pin_x = box[0] if macro.orient == "N" else box[2]
        facing = (pin_x - 2 * halo - 1.0, box[1], pin_x - 1e-3, box[3]) if macro.orient == "N" else \
                 (pin_x + 1e-3, box[1], pin_x + 2 * halo + 1.0, box[3])
        if facing[0] < core[0] - TOLERANCE or facing[2] > core[2] + TOLERANCE:
            misses.append(f"{macro.name} has its pins against the core edge")
        for other in macros:
            if other.name != macro.name and lefdef.overlap_area(facing, boxes[other.name]) > 0:
                misses.append(f"{macro.name} has its pins facing {other.name}")
    for index, macro in enumerate(macros):
        grown = (boxes[macro.name][0] - halo + TOLERANCE, boxes[macro.name][1] - halo + TOLERANCE,
                 boxes[macro.name][2] + halo - TOLERANCE, boxes[macro.name][3] + halo - TOLERANCE)
        for other in macros[index + 1:]:
            if lefdef.overlap_area(grown, boxes[other.name]) > 0:
                misses.append(f"{macro.name} and {other.name} are closer than the {halo} um halo")
    orients = sorted({ALLOWED_ORIENTS.get(m.orient, m.orient) for m in macros})
    checks.add("macros", misses, f"{len(macros)} macros in {', '.join(orients)}, on grid, flush, pins facing logic")

    # keep-outs: no cell inside a macro's halo
    misses = []
    for cell in cells:
        if cell.status == "UNPLACED":
            misses.append(f"{cell.name} is not placed")
            continue
        master = masters[cell.master]
        box = (cell.x, cell.y, cell.x + master.width, cell.y + master.height)
        for macro in macros:
            macro_box = boxes[macro.name]
            grown = (macro_box[0] - halo + TOLERANCE, macro_box[1] - halo + TOLERANCE,
                     macro_box[2] + halo - TOLERANCE, macro_box[3] + halo - TOLERANCE)
            if lefdef.overlap_area(box, grown) > 0:
                misses.append(f"{cell.name} is inside the halo of {macro.name}")
    checks.add("keep-outs", misses, f"{len(cells)} cells clear of the {halo} um halos")

    # pins: interface sides, stretches of edge and layers
    misses = []
    ladder_east = max((boxes[m.name][2] for m in macros if "ladder" in m.name), default=0.0)
    centre = (design.die[0] + design.die[2]) / 2
    ranges = {port: (group["edge"], group["range"]) for group in plan["pins"] for port in group["ports"]}
    for pin in design.pins.values():
        if pin.name in ("VDD", "VSS"):
            continue
        if pin.status not in ("PLACED", "FIXED"):
            misses.append(f"{pin.name} is not placed")
            continue
        box = pin.box
        sides = {"left": abs(box[0] - design.die[0]) < TOLERANCE, "right": abs(box[2] - design.die[2]) < TOLERANCE,
                 "bottom": abs(box[1] - design.die[1]) < TOLERANCE, "top": abs(box[3] - design.die[3]) < TOLERANCE}
        side = next((name for name, here in sides.items() if here), "inside")
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, pin.name)), None)
        if wanted is None:
            misses.append(f"{pin.name} belongs to no interface")
        elif side != wanted:
            misses.append(f"{pin.name} is on the {side} edge, not the {wanted}")
        along = pin.y if side in ("left", "right") else pin.x
        if pin.name in ranges and side == ranges[pin.name][0]:
            low, high = ranges[pin.name][1]
            if not low - TOLERANCE <= along <= high + TOLERANCE:
                misses.append(f"{pin.name} at {along:.3f} is outside its stretch {low:.1f} to {high:.1f}")
        if re.match(r"(clk|rst_n)$", pin.name) and abs(pin.x - centre) > 0.2 * (design.die[2] - design.die[0]):
            misses.append(f"{pin.name} at x = {pin.x:.1f} is not near the centre of the south edge")
        if pin.name.startswith("scan_") and pin.x < ladder_east:
            misses.append(f"{pin.name} at x = {pin.x:.1f} is not east of the bank rows")
        layer_kind = "horizontal" if side in ("left", "right") else "vertical"
        if side != "inside" and pin.layer != plan["pin_layers"][layer_kind]:
            misses.append(f"{pin.name} is on {pin.layer}, not {plan['pin_layers'][layer_kind]}")
    signal_pins = len([p for p in design.pins if p not in ("VDD", "VSS")])
    checks.add("pin sides", misses, f"{signal_pins} pins: upd_ west, quote_ east, host_ north, clock and scan south")

    # scan chains
    misses, detail = check_chains(design, masters)
    checks.add("scan chains", misses, detail)

    # routing layers of the flow and of the layout
    misses = []
    settings = Path(args.settings).read_text()
    found = re.search(r"set\s+routing_layers\s+(M\d+)-(M\d+)", settings)
    if not found:
        misses.append(f"{args.settings} sets no routing layers")
    else:
        for layer in found.groups():
            if layer not in LAYERS:
                misses.append(f"the flow routes on {layer}")
    used = design.special_layers | design.net_layers | {p.layer for p in design.pins.values() if p.layer}
    for layer in sorted(used - set(LAYERS)):
        misses.append(f"the layout uses {layer}")
    checks.add("routing layers", misses, f"flow {'-'.join(found.groups()) if found else 'unset'}, "
               f"layout {', '.join(sorted(used))}")

    sys.exit(1 if checks.report() else 0)


def check_chains(design, masters):
    """Eight chains from scan_in to scan_out through every scan flop, one clock each."""
    misses = []
    pins_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net

    def master_of(name):
        return masters[design.components[name].master]

    def is_flop(name):
        return design.components[name].master.startswith(("SDF", "DFF"))

    def is_buffer(name):
        master = master_of(name)
        return len(master.inputs()) == 1 and len(master.outputs()) == 1 and not is_flop(name) \
            and not master.kind.startswith("BLOCK")

    def through_buffers(net):
        """Pins that a net reaches directly or through the buffers and inverters of repair."""
        reached = []
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for instance, pin in design.nets.get(current, []):
                reached.append((instance, pin, current))
                if instance != "PIN" and is_buffer(instance) and master_of(instance).pins.get(pin) == "INPUT":
                    downstream = pins_of[instance].get(master_of(instance).outputs()[0])
                    if downstream and downstream not in seen:
                        seen.add(downstream)
                        stack.append(downstream)
        return reached

    def driver(net):
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                if design.pins[pin].direction == "INPUT":
                    return ("PIN", pin)
            elif master_of(instance).pins.get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    clock_cache = {}

    def clock_of(net):
        start = net
        if start in clock_cache:
            return clock_cache[start]
        root = None
        for _ in range(64):
            source = driver(net)
            if source is None:
                break
            instance, pin = source
            if instance == "PIN":
                root = pin
                break
            master = master_of(instance)
            inputs = master.inputs()
            if master.name.startswith("ICG"):
                net = pins_of[instance].get("CLK")
            elif len(inputs) == 1:
                net = pins_of[instance].get(inputs[0])
            else:
                break
        clock_cache[start] = root
        return root

    cone_cache = {}

    def cone(net):
        if net in cone_cache:
            return cone_cache[net]
        cone_cache[net] = set()
        sources = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            source = driver(current)
            if source is None:
                continue
            instance, pin = source
            if instance == "PIN":
                sources.add(("port", pin))
            elif is_flop(instance) or master_of(instance).kind.startswith("BLOCK"):
                clock_pin = "CLK" if "CLK" in pins_of[instance] else "clk"
                sources.add(("clock", clock_of(pins_of[instance].get(clock_pin))))
            else:
                for input_pin in master_of(instance).inputs():
                    upstream = pins_of[instance].get(input_pin)
                    if upstream and upstream not in seen:
                        seen.add(upstream)
                        stack.append(upstream)
        cone_cache[net] = sources
        return sources

    scan_flops = {name for name in design.components if design.components[name].master.startswith("SDF")}
    plain_flops = {name for name in design.components if design.components[name].master.startswith("DFF")}
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops are not scan flops")
    chained = set()
    lengths = []
    count = 0
    for index in range(64):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in design.pins:
            break
        count += 1
        net = design.pins[port_in].net
        chain = []
        while True:
            reached = through_buffers(net)
            loads = [(instance, pin) for instance, pin, _ in reached
                     if instance != "PIN" and pin == "SI" and instance in scan_flops]
            if len(loads) != 1:
                if len(loads) > 1:
                    misses.append(f"chain {index} forks after {len(chain)} flops")
                break
            flop = loads[0][0]
            if flop in chained or flop in chain:
                misses.append(f"chain {index} meets {flop} twice")
                break
            chain.append(flop)
            net = pins_of[flop].get("QN")
            if net is None:
                break
        chained.update(chain)
        lengths.append(len(chain))
        if not chain:
            misses.append(f"chain {index} has no flops")
            continue

        # the last flop reaches scan_out directly or through buffers and inverters
        reaches = any(instance == "PIN" and pin == port_out for instance, pin, _ in through_buffers(net))
        if not reaches:
            misses.append(f"chain {index} does not end at {port_out}")

        clocks = {clock_of(pins_of[flop].get("CLK")) for flop in chain}
        wanted = CORE_CLOCK if index < CORE_CHAINS else HOST_CLOCK
        if clocks != {wanted}:
            misses.append(f"chain {index} runs on {', '.join(sorted(map(str, clocks)))}, not {wanted} alone")

        last = chain[-1]
        last_clock = clock_of(pins_of[last].get("CLK"))
        for kind, name in cone(pins_of[last].get("D")):
            if (kind == "clock" and name != last_clock) or (kind == "port" and name in ASYNCHRONOUS_INPUTS):
                misses.append(f"chain {index} ends on {last}, the first stage of a synchronizer from {name}")
                break

    if count != CORE_CHAINS + 1:
        misses.append(f"{count} chains, not {CORE_CHAINS + 1}")
    unchained = scan_flops - chained
    if unchained:
        misses.append(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    core_lengths = lengths[:CORE_CHAINS]
    if core_lengths and max(core_lengths) > 1.05 * math.ceil(sum(core_lengths) / len(core_lengths)):
        misses.append(f"clk chains are uneven: {core_lengths}")
    detail = f"{count} chains of {', '.join(map(str, lengths))} flops"
    return misses, detail


if __name__ == "__main__":
    main()
