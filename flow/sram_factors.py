#!/usr/bin/env python3
"""SRAM delay and setup factors per corner, scaled from the kit's own LVT cells at the SRAM pins' operating point."""
import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = ("TT", "SS", "FF")
FLOP = "SDFHx1_ASAP7_75t_L"
BUFFER = "BUFx4_ASAP7_75t_L"
OCV = 0.05
TYPICAL_ONLY_LATE = 1.10
TYPICAL_ONLY_EARLY = 0.90


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_after(text, start):
    """The text between the brace that follows start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def numbers(field):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", field)]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block_after(text, match.end())
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        found[match.group(1)] = variables
    return found


def interpolate(axis, value):
    """Index below value and the fraction towards the next one, extrapolating at the ends."""
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, variables, operating_point):
    first = operating_point[variables["variable_1"]]
    second = operating_point[variables["variable_2"]]
    row, row_fraction = interpolate(table["index_1"], first)
    column, column_fraction = interpolate(table["index_2"], second)
    width = len(table["index_2"])
    values = table["values"]

    def at(i, j):
        return values[i * width + j]
    low = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_fraction * (high - low)


def arcs(text, cell, pin, timing_type, related_pin):
    """Tables of every timing group of the pin with that type and related pin, by table name."""
    cell_match = re.search(rf"\bcell\s*\(\s*{re.escape(cell)}\s*\)", text)
    if not cell_match:
        raise LookupError(f"no cell {cell}")
    cell_body = block_after(text, cell_match.end())
    pin_match = re.search(rf"\bpin\s*\(\s*{re.escape(pin)}\s*\)", cell_body)
    if not pin_match:
        raise LookupError(f"no pin {cell}/{pin}")
    pin_body = block_after(cell_body, pin_match.end())
    found = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        body = block_after(pin_body, timing.end())
        if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", body):
            continue
        if not re.search(rf'related_pin\s*:\s*"{related_pin}"\s*;', body):
            continue
        tables = {}
        for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)", body):
            table_body = block_after(body, table.end())
            tables[table.group(1)] = {
                "template": table.group(2),
                "index_1": numbers(re.search(r"index_1\s*\(([^)]*)\)", table_body).group(1)),
                "index_2": numbers(re.search(r"index_2\s*\(([^)]*)\)", table_body).group(1)),
                "values": numbers(re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1)),
            }
        found.append(tables)
    if not found:
        raise LookupError(f"no {timing_type} arc from {related_pin} on {cell}/{pin}")
    return found


def worst(text, cell, pin, timing_type, related_pin, names, operating_point):
    """Largest value of the named tables over every matching timing group."""
    shapes = templates(text)
    values = []
    for tables in arcs(text, cell, pin, timing_type, related_pin):
        for name in names:
            if name in tables:
                values.append(lookup(tables[name], shapes[tables[name]["template"]], operating_point))
    if not values:
        raise LookupError(f"no table {names} on {cell}/{pin}")
    return max(values)


def library(lib_dir, group, corner):
    matches = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_LVT_{corner}_nldm_*.lib*"))
    if not matches:
        raise FileNotFoundError(f"no {group} LVT library at {corner} in {lib_dir}")
    return matches[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--clock-slew", type=float, required=True, help="ps at the SRAM clock pins")
    parser.add_argument("--output-load", type=float, required=True, help="fF on the SRAM outputs")
    parser.add_argument("--input-slew", type=float, required=True, help="ps at the SRAM inputs")
    options = parser.parse_args()

    clock_to_q = {"input_net_transition": options.clock_slew, "total_output_net_capacitance": options.output_load}
    setup_point = {"constrained_pin_transition": options.input_slew, "related_pin_transition": options.clock_slew}
    buffer_point = {"input_net_transition": options.input_slew, "total_output_net_capacitance": options.output_load}

    figures = {}
    for corner in CORNERS:
        sequential = read_text(library(options.lib_dir, "SEQ", corner))
        buffers = read_text(library(options.lib_dir, "INVBUF", corner))
        figures[corner] = {
            "clock_to_q": worst(sequential, FLOP, "QN", "rising_edge", "CLK", ("cell_rise", "cell_fall"), clock_to_q),
            "setup": worst(sequential, FLOP, "D", "setup_rising", "CLK", ("rise_constraint", "fall_constraint"), setup_point),
            "buffer": worst(buffers, BUFFER, "Y", "combinational", "A", ("cell_rise", "cell_fall"), buffer_point),
        }

    print(f"operating point: clock pin slew {options.clock_slew} ps, output load {options.output_load} fF, "
          f"input pin slew {options.input_slew} ps")
    print(f"{'figure':<28}" + "".join(f"{corner:>10}" for corner in CORNERS) + f"{'SS/TT':>10}{'FF/TT':>10}")
    labels = {"clock_to_q": f"{FLOP} CLK to QN", "setup": f"{FLOP} D setup", "buffer": f"{BUFFER} A to Y"}
    ratios = {}
    for key, label in labels.items():
        typical = figures["TT"][key]
        ratios[key] = {corner: figures[corner][key] / typical for corner in ("SS", "FF")}
        print(f"{label:<28}" + "".join(f"{figures[corner][key]:>10.2f}" for corner in CORNERS)
              + f"{ratios[key]['SS']:>10.3f}{ratios[key]['FF']:>10.3f}")

    # Delays take the larger ratio of clock-to-output and buffer at SS, where setup is judged, and
    # the smaller at FF, where hold is. The other side of each corner keeps the 10% that a
    # typical-only view gets either way.
    delay_ss = max(ratios["clock_to_q"]["SS"], ratios["buffer"]["SS"])
    delay_ff = min(ratios["clock_to_q"]["FF"], ratios["buffer"]["FF"])
    setup_ss = max(ratios["setup"]["SS"], delay_ss)

    # A memory's hold time grows at SS with its input latch's delays, which the buffer stands
    # for. At FF and TT the typical hold time is kept, so hold there gets no relief.
    hold_ss = ratios["buffer"]["SS"] * (1 + OCV)
    print()
    print("factors, 5% OCV included   late delay  early delay  setup check  hold check")
    print(f"{'SS':<27}{delay_ss * (1 + OCV):>11.3f}{TYPICAL_ONLY_EARLY:>13.3f}{setup_ss * (1 + OCV):>13.3f}"
          f"{hold_ss:>12.3f}")
    print(f"{'FF':<27}{TYPICAL_ONLY_LATE:>11.3f}{delay_ff * (1 - OCV):>13.3f}{TYPICAL_ONLY_LATE:>13.3f}{1.0:>12.3f}")
    print(f"{'TT':<27}{TYPICAL_ONLY_LATE:>11.3f}{TYPICAL_ONLY_EARLY:>13.3f}{TYPICAL_ONLY_LATE:>13.3f}{1.0:>12.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
