#!/usr/bin/env python3
"""Hold buffers of one timing ECO round, chosen from the hold endpoints at FF under a slack floor."""
import argparse
import sys

# repair order by class
ORDER = ("sram_input", "register", "port", "scan")
BUFFER = "HB1xp67_ASAP7_75t_L"


def read_scan(path):
    """Header and endpoint lines of eco/timing_scan.tcl's dump."""
    header = {}
    ends = []
    pins = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("mode", "corner", "period") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "worst" and len(words) == 3:
                header["worst"] = float(words[2])
            elif words[0] == "end" and len(words) == 8:
                ends.append({"slack": float(words[1]), "start": words[2], "end": words[3],
                             "start_cell": words[4], "start_pin": words[5],
                             "end_cell": words[6], "end_pin": words[7]})
            elif words[0] == "pin" and len(words) == 3:
                pins[words[1]] = float(words[2])
            else:
                raise SystemExit(f"{path}:{number}: unread line: {line.strip()}")
    for key in ("mode", "corner", "period", "worst"):
        if key not in header:
            raise SystemExit(f"{path}: no {key} line")
    return header, ends, pins


def hold_class(end):
    if end["end_pin"] == "SI":
        return "scan"
    if end["end_cell"].startswith("fakeram"):
        return "sram_input"
    if end["start_cell"].startswith("fakeram"):
        return "sram_output"
    if end["start_cell"] == "port" or end["end_cell"] == "port":
        return "port"
    return "register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold", action="append", required=True, help="hold scan at FF, one per mode")
    parser.add_argument("--setup", action="append", default=[],
                        help="setup at SS of the candidate pins, one per period")
    parser.add_argument("--target", type=float, required=True, help="ps of hold slack to reach at FF")
    parser.add_argument("--setup-floor", type=float, help="ps of setup slack to keep at SS")
    parser.add_argument("--buffer-cost", type=float,
                        help="ps that one buffer adds at SS, OCV included")
    parser.add_argument("--buffer-gain", type=float, help="ps that one buffer adds at FF")
    parser.add_argument("--budget", type=int, help="instances that the round may add")
    parser.add_argument("--round")
    parser.add_argument("--start-digest", help="sha256 of the start layout's DEF")
    parser.add_argument("--output")
    parser.add_argument("--candidates", help="write the candidate pins here and stop")
    options = parser.parse_args()

    # worst hold slack of each endpoint over the modes
    worst = {}
    for path in options.hold:
        header, ends, _ = read_scan(path)
        if header["corner"] != "FF":
            raise SystemExit(f"{path}: hold scan at {header['corner']}, not FF")
        for end in ends:
            if end["end"] not in worst or end["slack"] < worst[end["end"]]["slack"]:
                worst[end["end"]] = dict(end, mode=header["mode"])
    below = sorted((end for end in worst.values() if end["slack"] < options.target), key=lambda end: end["slack"])

    if options.candidates:
        with open(options.candidates, "w") as listing:
            for end in below:
                listing.write(end["end"] + "\n")
        print(f"{len(below)} endpoints below {options.target:g} ps written to {options.candidates}")
        return 0

    needed = ("setup", "setup_floor", "buffer_cost", "buffer_gain", "budget", "round", "start_digest", "output")
    missing = [name for name in needed if getattr(options, name) in (None, [])]
    if missing:
        raise SystemExit("choose_hold: without --candidates it needs " + ", ".join("--" + name.replace("_", "-") for name in missing))

    setup = {}
    for path in options.setup:
        header, _, pins = read_scan(path)
        if header["corner"] != "SS":
            raise SystemExit(f"{path}: setup scan at {header['corner']}, not SS")
        setup[header["period"]] = pins

    chosen = []
    short = []
    for group in ORDER + ("sram_output",):
        for end in (end for end in below if hold_class(end) == group):
            if group == "sram_output":
                short.append((end, "an SRAM output is repaired at the SRAM's own clock, not by a buffer"))
                continue
            slacks = []
            for period, pins in setup.items():
                if end["end"] not in pins:
                    raise SystemExit(f"no setup slack at {period} ps for {end['end']}")
                slacks.append((pins[end["end"]], period))
            setup_worst, setup_period = min(slacks)
            if options.target - end["slack"] > options.buffer_gain:
                short.append((end, f"needs {options.target - end['slack']:.1f} ps, more than one buffer gives"))
                continue
            if setup_worst - options.buffer_cost < options.setup_floor:
                short.append((end, f"setup {setup_worst:.1f} ps at {setup_period} ps leaves no room"))
                continue
            if len(chosen) >= options.budget:
                short.append((end, "over the round's budget"))
                continue
            chosen.append((end, group, setup_worst))

    with open(options.output, "w") as changes:
        changes.write(f"# ECO {options.round}: hold buffers at FF endpoints under {options.target:g} ps\n")
        changes.write(f"# generated by eco/choose_hold.py (target {options.target:g} ps, setup floor "
                      f"{options.setup_floor:g} ps, buffer {options.buffer_gain:g} ps at FF and "
                      f"{options.buffer_cost:g} ps at SS)\n")
        changes.write(f"# from: {' '.join(options.hold + options.setup)}\n")
        changes.write(f"start {options.start_digest}\n")
        for end, group, setup_worst in chosen:
            changes.write(f"buffer {end['end']} {BUFFER}  # {group}, hold {end['slack']:.2f} ps ({end['mode']}), "
                          f"setup {setup_worst:.1f} ps\n")

    counts = {group: sum(1 for _, chosen_group, _ in chosen if chosen_group == group) for group in ORDER}
    print(f"endpoints below {options.target:g} ps: {len(below)}; buffers chosen: {len(chosen)} "
          + " ".join(f"{group} {count}" for group, count in counts.items()))
    for end, reason in short:
        print(f"not repaired: {end['end']} ({end['slack']:.2f} ps): {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
