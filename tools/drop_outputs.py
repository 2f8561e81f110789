#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires, for the equivalence check."""
import re
import sys


def drop_outputs(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"no port {' '.join(missing)} in {top}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST TOP OUT PORT...")
    netlist, top, out, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(drop_outputs(text, top, names))


if __name__ == "__main__":
    main()
