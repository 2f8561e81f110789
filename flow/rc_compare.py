#!/usr/bin/env python3
"""Flow extraction against sign-off's parasitics: nets of the worst setup paths, per-layer fits
and the path slack split, from the outputs of flow/rc_compare.tcl.

    python3 flow/rc_compare.py DIR --signoff-spef SS.spef --def LAYOUT.def \
        [--signoff-slacks sta.tsv] [--corner-spefs FF.spef TT.spef] [--json OUT.json] \
        [--rules RULES --write-rules SCALED.rules]

DIR holds flow.spef, path_nets.txt, retime_*.txt and report_*.txt of the session (and
corrected.spef when a correction was run). Ratios are sign-off over flow.
"""

import argparse
import hashlib
import json
import math
import os
import re
import statistics
import sys
from collections import defaultdict

import numpy

CUT_OHMS = {"17.2", "11.8", "8.2", "6.3"}  # the via resistances of the platform's wire values
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]


def unescape(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("cground", "ccouple", "res", "pins", "driver", "node_cap", "total")

    def __init__(self, total):
        self.total = total
        self.cground = 0.0
        self.ccouple = 0.0
        self.res = []
        self.pins = {}  # node -> (pin name, direction)
        self.driver = None
        self.node_cap = defaultdict(float)


def read_spef(path, wanted=None):
    """Nets of a SPEF by real name; capacitances in fF, resistances in ohms."""
    names = {}
    nets = {}
    cap_scale = 1000.0  # pF to fF
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            if line.startswith("*C_UNIT"):
                unit = line.split()
                cap_scale = float(unit[1]) * {"PF": 1e3, "FF": 1.0}[unit[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                    key, value = line.split(None, 1)
                    names[key] = unescape(value.strip())
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = names.get(key, unescape(key))
                if wanted is not None and name not in wanted:
                    net = None
                    continue
                net = Net(float(total) * cap_scale)
                nets[name] = net
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            fields = line.split()
            if section == "conn" and fields[0] in ("*I", "*P"):
                node = fields[1]
                direction = fields[2]
                pin = node_name(node, names)
                net.pins[node] = (pin, direction)
                # an instance's output, or an input port, drives the net
                if (fields[0] == "*I" and direction == "O") or (fields[0] == "*P" and direction == "I"):
                    net.driver = node
            elif section == "cap":
                if len(fields) == 3:
                    value = float(fields[2]) * cap_scale
                    net.cground += value
                    net.node_cap[fields[1]] += value
                elif len(fields) == 4:
                    value = float(fields[3]) * cap_scale
                    net.ccouple += value
                    net.node_cap[fields[1]] += value
            elif section == "res":
                net.res.append((fields[1], fields[2], fields[3]))
    return nets, names


def node_name(node, names):
    if ":" in node:
        inst, pin = node.rsplit(":", 1)
        return names.get(inst, unescape(inst)) + "/" + pin
    return names.get(node, unescape(node))


def elmore(net):
    """Elmore delay (ps) from the driver to each pin, couplings counted as ground; the
    resistors are walked as a tree from the driver (a loop's closing resistor is left out)."""
    if net.driver is None:
        return {}, 0
    adjacent = defaultdict(list)
    for a, b, ohms in net.res:
        adjacent[a].append((b, float(ohms)))
        adjacent[b].append((a, float(ohms)))
    parent = {net.driver: (None, 0.0)}
    order = [net.driver]
    loops = 0
    for node in order:
        for other, ohms in adjacent[node]:
            if other in parent:
                if parent[node][0] != other:
                    loops += 1
                continue
            parent[other] = (node, ohms)
            order.append(other)
    down = defaultdict(float)
    for node in reversed(order):
        down[node] += net.node_cap.get(node, 0.0)
        above = parent[node][0]
        if above is not None:
            down[above] += down[node]
    delay = {}
    for node in order:
        above, ohms = parent[node]
        delay[node] = 0.0 if above is None else delay[above] + ohms * down[node] * 1e-3  # ohm*fF = 1e-3 ps
    return {net.pins[node][0]: delay[node] for node in net.pins if node in delay and node != net.driver}, loops // 2


def summary(net):
    rsum = sum(float(ohms) for _, _, ohms in net.res)
    vias = [ohms for _, _, ohms in net.res if ohms.rstrip("0").rstrip(".") in CUT_OHMS]
    delays, _ = elmore(net)
    return {
        "c": net.cground + net.ccouple,
        "cc": net.ccouple,
        "r": rsum,
        "rvia": sum(float(v) for v in vias),
        "nvia": len(vias),
        "nres": len(net.res),
        "elmore": max(delays.values()) if delays else 0.0,
        "delays": delays,
    }


def read_def_wires(path):
    """Routed length (um) per metal and via count per cut layer of each net of a DEF's NETS."""
    units = 1000.0
    lengths = {}
    vias = {}
    special = set()
    in_nets = False
    name = None
    statement = []

    def finish():
        if name is None:
            return
        text = " ".join(statement)
        if "NONDEFAULTRULE" in text or "USE CLOCK" in text:
            special.add(name)
        length = defaultdict(float)
        count = defaultdict(int)
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            i = 1
            while i < len(tokens):
                token = tokens[i]
                if token == "(":
                    close = tokens.index(")", i)
                    coordinates = tokens[i + 1:close]
                    x = last[0] if coordinates[0] == "*" else float(coordinates[0])
                    y = last[1] if coordinates[1] == "*" else float(coordinates[1])
                    if last is not None:
                        length[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    i = close + 1
                elif token == "RECT":
                    break
                elif token in ("+", ";", "TAPER", "STYLE", "MASK", "TAPERRULE", "SHAPE"):
                    break
                else:
                    match = re.match(r"(?i)via(\d)_?(\d)", token)
                    if match:
                        count["V" + match.group(1)] += 1
                    i += 1
        lengths[name] = dict(length)
        vias[name] = dict(count)

    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                finish()
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                finish()
                name = unescape(stripped.split()[1])
                statement = [stripped]
            else:
                statement.append(stripped)
    return lengths, vias, special


def read_report(path):
    """Paths of report_checks -format full_clock_expanded -fields {input_pin slew cap}, split
    into launch clock, data cells, data wires, capture clock, CRPR, uncertainty and setup."""
    paths = []
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = block.splitlines()
        launch, capture = [], []
        part = launch
        extra = {}
        for line in lines:
            if "data arrival time" in line:
                part = capture
                continue
            for key in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
                if line.rstrip().endswith(key):
                    extra[key] = float(line.split()[0])
            if line.rstrip().endswith("slack (MET)") or line.rstrip().endswith("slack (VIOLATED)"):
                extra["slack"] = float(line.split()[0])
            row = re.match(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)(?:\s+\((\S+)\))?", line)
            if "input external delay" in line:
                part.append({"numbers": [float(n) for n in line.split()[:2]], "pin": "input external delay", "cell": None})
            elif row:
                numbers = [float(n) for n in row.group(1).split()]
                part.append({"numbers": numbers, "pin": row.group(3), "cell": row.group(4)})
        # the data path starts after the launching register's clock pin, or at a port's delay
        first = None
        for index, row in enumerate(launch):
            if row["pin"] == "input external delay" or (row["pin"].startswith(start + "/") and len(row["numbers"]) == 4):
                first = index
                break
        if launch[first]["pin"] == "input external delay":
            launch_clock = launch[first]["numbers"][-1]
            first += 1
        else:
            launch_clock = launch[first - 1]["numbers"][-1]
        data_cell = data_wire = 0.0
        for row in launch[first:]:
            delay = row["numbers"][-2]
            if len(row["numbers"]) == 4:  # a driver: cap, slew, delay, time
                data_cell += delay
            else:
                data_wire += delay
        pins = [row for row in capture if row["pin"] != "input external delay"]
        capture_clock = pins[-1]["numbers"][-1] if pins else 0.0
        paths.append({
            "start": start, "end": end,
            "launch_clock": launch_clock, "data_cell": data_cell, "data_wire": data_wire,
            "arrival": launch[-1]["numbers"][-1],
            "capture_clock": capture_clock,
            "uncertainty": extra.get("clock uncertainty", 0.0),
            "crpr": extra.get("clock reconvergence pessimism", 0.0),
            "setup": extra.get("library setup time", 0.0),
            "slack": extra.get("slack"),
        })
    return paths


def read_retime(path):
    slacks = {}
    with open(path) as retime:
        for line in retime:
            fields = line.split()
            if fields and fields[0] == "end":
                slacks[fields[1]] = (float(fields[3]), float(fields[5]))
    return slacks


def read_signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                end = fields[5]
                value = float(fields[4]) * 1000.0
                slacks[end] = min(value, slacks.get(end, value))
    return slacks


def spread(values):
    values = sorted(v for v in values if v is not None and math.isfinite(v))
    if not values:
        return "n/a"
    low = values[max(0, int(0.1 * (len(values) - 1)))]
    high = values[min(len(values) - 1, int(math.ceil(0.9 * (len(values) - 1))))]
    return f"{statistics.median(values):.3f} [{low:.3f} .. {high:.3f}] n={len(values)}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 22), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:16]


def fit(rows, lengths, vias, values):
    """Least-squares value per um of each metal and per via of each cut layer."""
    columns = [m for m in METALS if any(lengths[n].get(m, 0) for n in rows)]
    cuts = [c for c in CUTS if any(vias[n].get(c, 0) for n in rows)]
    matrix = numpy.array([[lengths[n].get(m, 0.0) for m in columns] + [vias[n].get(c, 0) for c in cuts] for n in rows])
    target = numpy.array([values[n] for n in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ solution
    spread_total = float(((target - target.mean()) ** 2).sum())
    share = 1.0 - float(residual @ residual) / spread_total if spread_total > 0 else float("nan")
    return dict(zip(columns + cuts, solution)), share


def write_scaled_rules(source, target, ratios):
    """The rules with the capacitance columns (coupling and fringe) of each metal's tables
    scaled by that metal's ratio; resistance columns and the resistance tables stay."""
    scale = 1.0
    rows = 0
    with open(source) as rules, open(target, "w") as out:
        for line in rules:
            header = re.match(r"^Metal (\d+) (\w+)", line)
            if header:
                layer = "M" + header.group(1)
                scale = 1.0 if header.group(2) == "RESOVER" else ratios.get(layer, 1.0)
            fields = line.split()
            if scale != 1.0 and len(fields) == 4 and re.match(r"^[\d.eE+-]+$", fields[0]):
                try:
                    values = [float(f) for f in fields]
                except ValueError:
                    out.write(line)
                    continue
                out.write(f"{fields[0]} {values[1] * scale:.6g} {values[2] * scale:.6g} {fields[3]}\n")
                rows += 1
                continue
            out.write(line)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dir")
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--signoff-slacks")
    parser.add_argument("--corner-spefs", nargs="*", default=[])
    parser.add_argument("--json")
    parser.add_argument("--rules", help="extraction rules to scale by the per-layer capacitance fit")
    parser.add_argument("--write-rules", help="where to write the scaled rules (needs --rules)")
    args = parser.parse_args()
    out = {}

    # 0. are sign-off's corner SPEFs one extraction?
    if args.corner_spefs:
        digests = {os.path.basename(p): digest(p) for p in [args.signoff_spef] + args.corner_spefs}
        out["corner_digests"] = digests
        print("sign-off SPEF per corner (sha256 prefix):", ", ".join(f"{k} {v}" for k, v in digests.items()),
              "-> identical" if len(set(digests.values())) == 1 else "-> differ")

    # 1. path slacks: flow wires, sign-off wires (both on the flow's timer), sign-off's own timer
    flow_slack = read_retime(os.path.join(args.dir, "retime_flow.txt"))
    signoff_slack = read_retime(os.path.join(args.dir, "retime_signoff.txt"))
    corrected_path = os.path.join(args.dir, "retime_corrected.txt")
    corrected_slack = read_retime(corrected_path) if os.path.exists(corrected_path) else {}
    own = read_signoff_slacks(args.signoff_slacks) if args.signoff_slacks else {}
    print("\nworst setup paths, slack ps (same path; sign-off timer = worst to the endpoint in sign-off's own report)")
    header = f"{'#':>2} {'endpoint':<66} {'flow':>7} {'so.spef':>7} {'so.timer':>8} {'gap':>6}"
    if corrected_slack:
        header += f" {'corr':>7} {'gap.c':>6}"
    print(header)
    rows = []
    for index, (end, (flow_same, _)) in enumerate(flow_slack.items(), 1):
        so_same, so_worst = signoff_slack[end]
        line = f"{index:>2} {end[-66:]:<66} {flow_same:7.2f} {so_same:7.2f} {own.get(end, float('nan')):8.2f} {so_same - flow_same:6.2f}"
        row = {"end": end, "flow": flow_same, "signoff_spef": so_same, "signoff_spef_worst": so_worst,
               "signoff_timer": own.get(end)}
        if corrected_slack:
            corr = corrected_slack[end][0]
            line += f" {corr:7.2f} {so_same - corr:6.2f}"
            row["corrected"] = corr
        rows.append(row)
        print(line)
    gaps = [r["signoff_spef"] - r["flow"] for r in rows]
    timer = [r["signoff_spef_worst"] - r["signoff_timer"] for r in rows if r["signoff_timer"] is not None]
    print(f"extraction gap (sign-off SPEF - flow SPEF, same timer): median {statistics.median(gaps):.2f} ps, "
          f"range {min(gaps):.2f} .. {max(gaps):.2f}")
    if timer:
        print(f"timer gap (flow timer - sign-off timer, sign-off SPEF, worst per endpoint): median "
              f"{statistics.median(timer):.2f} ps, range {min(timer):.2f} .. {max(timer):.2f}")
    if corrected_slack:
        left = [r["signoff_spef"] - r["corrected"] for r in rows]
        print(f"gap left after the correction: median {statistics.median(left):.2f} ps, range {min(left):.2f} .. {max(left):.2f}")
    out["paths"] = rows

    # 2. where the slack moves: clock arrivals, cell and wire delays of the data path
    parts = ("launch_clock", "data_cell", "data_wire", "capture_clock", "crpr", "setup")
    reports = {label: read_report(os.path.join(args.dir, f"report_{label}.txt"))
               for label in ("flow", "signoff", "corrected") if os.path.exists(os.path.join(args.dir, f"report_{label}.txt"))}
    print("\nslack change (sign-off SPEF - flow SPEF) by part, ps (+ = more slack at sign-off); median [p10 .. p90]")
    split = {}
    for part in parts:
        sign = -1.0 if part in ("launch_clock", "data_cell", "data_wire") else 1.0
        if part == "setup":
            sign = 1.0  # setup is reported as a negative adjustment
        values = [sign * (b[part] - a[part]) for a, b in zip(reports["flow"], reports["signoff"])]
        split[part] = values
        print(f"  {part:<14} {spread(values)}  sum/path {sum(values) / len(values):.2f}")
    total = [sum(split[p][i] for p in parts) for i in range(len(reports["flow"]))]
    print(f"  {'total':<14} {spread(total)}")
    out["slack_split"] = {p: statistics.median(v) for p, v in split.items()}

    # 3. the nets of the paths in both SPEFs
    with open(os.path.join(args.dir, "path_nets.txt")) as listed:
        path_nets = [unescape(n.strip()) for n in listed if n.strip()]
    flow_nets, _ = read_spef(os.path.join(args.dir, "flow.spef"))
    signoff_nets, _ = read_spef(args.signoff_spef)
    corrected_nets = {}
    if os.path.exists(os.path.join(args.dir, "corrected.spef")):
        corrected_nets, _ = read_spef(os.path.join(args.dir, "corrected.spef"))
    common = [n for n in path_nets if n in flow_nets and n in signoff_nets]
    print(f"\nnets of the paths: {len(path_nets)}, in both SPEFs: {len(common)}")
    stats = {}
    for name in common:
        stats[name] = (summary(flow_nets[name]), summary(signoff_nets[name]),
                       summary(corrected_nets[name]) if name in corrected_nets else None)
    print("ratios sign-off / flow on the path nets: median [p10 .. p90]")
    table = {}
    for key, label in (("c", "total C (ground + coupling)"), ("r", "total R (sum of resistors)"),
                       ("elmore", "Elmore delay, driver to farthest pin")):
        values = [s[key] / f[key] for f, s, _ in stats.values() if f[key] > 0 and s[key] > 0]
        table[key] = statistics.median(values)
        print(f"  {label:<38} {spread(values)}")
    flow_c = sum(f["c"] for f, _, _ in stats.values())
    so_c = sum(s["c"] for _, s, _ in stats.values())
    so_cc = sum(s["cc"] for _, s, _ in stats.values())
    print(f"  summed C: flow {flow_c:.1f} fF, sign-off {so_c:.1f} fF (ratio {so_c / flow_c:.3f}); "
          f"coupling share at sign-off {so_cc / so_c:.1%}, in the flow's SPEF "
          f"{sum(f['cc'] for f, _, _ in stats.values()) / flow_c:.1%}")
    flow_r = sum(f["r"] for f, _, _ in stats.values())
    so_r = sum(s["r"] for _, s, _ in stats.values())
    print(f"  summed R: flow {flow_r:.0f} ohm, sign-off {so_r:.0f} ohm (ratio {so_r / flow_r:.3f}); "
          f"via resistors in the flow's SPEF: {sum(f['nvia'] for f, _, _ in stats.values())} "
          f"({sum(f['rvia'] for f, _, _ in stats.values()):.0f} ohm), as separate resistors at sign-off: "
          f"{sum(s['nvia'] for _, s, _ in stats.values())}")
    pin_ratio = []
    for name in common:
        f, s, _ = stats[name]
        for pin, delay in f["delays"].items():
            if pin in s["delays"] and delay > 0.05:
                pin_ratio.append(s["delays"][pin] / delay)
    print(f"  Elmore delay per load pin (flow > 0.05 ps)  {spread(pin_ratio)}")
    out["path_net_ratios"] = table
    if corrected_nets:
        values = [s["c"] / c["c"] for _, s, c in stats.values() if c and c["c"] > 0]
        rvalues = [s["r"] / c["r"] for _, s, c in stats.values() if c and c["r"] > 0]
        evalues = [s["elmore"] / c["elmore"] for _, s, c in stats.values() if c and c["elmore"] > 0 and s["elmore"] > 0]
        print(f"  after the correction, sign-off / corrected: C {spread(values)}; R {spread(rvalues)}; Elmore {spread(evalues)}")

    # 4. per layer, from the layout's wires: fits over all signal nets and over the path nets
    lengths, vias, special = read_def_wires(args.layout)
    all_common = [n for n in flow_nets if n in signoff_nets and n in lengths and lengths[n] and n not in special]
    values = {}
    for label, nets in (("flow", flow_nets), ("signoff", signoff_nets)) + ((("corrected", corrected_nets),) if corrected_nets else ()):
        values[label] = {
            "c": {n: nets[n].cground + nets[n].ccouple for n in all_common},
            "cc": {n: nets[n].ccouple for n in all_common},
            "r": {n: sum(float(o) for _, _, o in nets[n].res) for n in all_common},
        }
    print(f"\nper layer, least-squares fit over {len(all_common)} signal nets (clock and non-default nets left out)")
    fits = {}
    for key, unit in (("c", "fF/um (per via: fF)"), ("cc", "fF/um coupling"), ("r", "ohm/um (per via: ohm)")):
        fits[key] = {label: fit(all_common, lengths, vias, values[label][key]) for label in values}
        layers = list(fits[key]["flow"][0])
        print(f"  {key} in {unit}; fit R2 flow {fits[key]['flow'][1]:.3f}, sign-off {fits[key]['signoff'][1]:.3f}")
        for layer in layers:
            used = sum(lengths[n].get(layer, 0.0) for n in all_common) if layer in METALS else \
                sum(vias[n].get(layer, 0) for n in all_common)
            line = f"    {layer:<3} flow {fits[key]['flow'][0][layer]:9.4f}  sign-off {fits[key]['signoff'][0][layer]:9.4f}"
            flow_value = fits[key]["flow"][0][layer]
            if abs(flow_value) > 1e-9:
                line += f"  ratio {fits[key]['signoff'][0][layer] / flow_value:6.3f}"
            if "corrected" in fits[key]:
                line += f"  corrected {fits[key]['corrected'][0][layer]:9.4f}"
            line += f"   ({used:.0f} {'um' if layer in METALS else 'vias'})"
            print(line)
    out["fits"] = {k: {label: v[0] for label, v in f.items()} for k, f in fits.items()}

    # per layer on the path nets: the share of each layer in their length
    path_length = defaultdict(float)
    for name in common:
        for layer, value in lengths.get(name, {}).items():
            path_length[layer] += value
    total_length = sum(path_length.values())
    print("  path nets' wire by layer: " + ", ".join(f"{m} {path_length[m] / total_length:.0%}"
                                                  for m in METALS if path_length.get(m)))

    # whole-design totals
    for key, label in (("c", "C"), ("r", "R")):
        a = sum(values["flow"][key].values())
        b = sum(values["signoff"][key].values())
        print(f"  all signal nets, summed {label}: sign-off / flow {b / a:.3f}")
    out["design_ratio"] = {k: sum(values["signoff"][k].values()) / sum(values["flow"][k].values()) for k in ("c", "r")}

    if args.rules and args.write_rules:
        ratios = {layer: fits["c"]["signoff"][0][layer] / fits["c"]["flow"][0][layer]
                  for layer in fits["c"]["flow"][0] if layer in METALS}
        scaled = write_scaled_rules(args.rules, args.write_rules, ratios)
        out["rules_scale"] = ratios
        print(f"\nscaled rules written to {args.write_rules}: capacitance of " +
              ", ".join(f"{m} x{ratios[m]:.3f}" for m in sorted(ratios)) + f" ({scaled} rows)")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(out, handle, indent=1, default=float)


if __name__ == "__main__":
    sys.exit(main())
