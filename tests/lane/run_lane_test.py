#!/usr/bin/env python3
"""Builds the pricing lane testbench in Verilator and runs it on generated vectors.

The bench must pass on the model's results and fail on a copy with one result changed, so a
bench that cannot fail is caught too.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

TEST_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(os.path.dirname(TEST_DIR))

SOURCES = [
    "rtl/clock_gate.sv",
    "rtl/models/ICGx1_ASAP7_75t_L.v",
    "rtl/lot_divider.sv",
    "rtl/term_sum.sv",
    "rtl/level_file.sv",
    "rtl/lot_allocator.sv",
    "rtl/price_rounder.sv",
    "rtl/pricing_lane.sv",
    "tests/lane/tb_pricing_lane.sv",
]

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=REPO_DIR, stdout=out, stderr=subprocess.STDOUT).returncode


def bench(binary, vectors, log):
    code = run([binary, f"+vectors={vectors}"], log)
    with open(log) as result:
        text = result.read()
    found = CLOSING.findall(text)
    if not found:
        return code, None, None
    passed, failed = (int(value) for value in found[-1])
    return code, passed, failed


def corrupt(source, target):
    """Copy of the vectors with the price of the first implied level changed."""
    shutil.copytree(source, target, dirs_exist_ok=True)
    path = os.path.join(target, "expected.hex")
    with open(path) as expected:
        words = [int(line, 16) for line in expected.read().split()]
    for index, word in enumerate(words):
        if word >> 41 & 1:
            words[index] = word ^ (1 << 43)
            break
    else:
        sys.exit("no implied level in the vectors to change")
    with open(path, "w") as expected:
        expected.write("".join(f"{word:032x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=20000)
    parser.add_argument("--build", default=os.path.join(REPO_DIR, "build", "lane", "test"))
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("verilator is not installed")
        print("0 passed, 1 failed")
        return 1

    os.makedirs(args.build, exist_ok=True)
    vectors = os.path.join(args.build, f"seed{args.seed}")
    generate = [sys.executable, os.path.join(TEST_DIR, "gen_lane_vectors.py"),
                "--seed", str(args.seed), "--jobs", str(args.jobs), "--out", vectors]
    if subprocess.run(generate, cwd=REPO_DIR).returncode != 0:
        print("0 passed, 1 failed")
        return 1

    objects = os.path.join(args.build, "obj")
    compile_log = os.path.join(args.build, "compile.log")
    compile_command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
                       "--top-module", "tb_pricing_lane", "-Mdir", objects, "-o", "tb_pricing_lane",
                       *SOURCES]
    if run(compile_command, compile_log) != 0:
        print(f"the testbench did not build, see {compile_log}")
        print("0 passed, 1 failed")
        return 1
    binary = os.path.join(objects, "tb_pricing_lane")

    code, passed, failed = bench(binary, vectors, os.path.join(args.build, f"seed{args.seed}.log"))
    if passed is None:
        print("the bench ended without its closing line")
        print("0 passed, 1 failed")
        return 1

    bad = vectors + "_bad"
    corrupt(vectors, bad)
    bad_code, _, bad_failed = bench(binary, bad, os.path.join(args.build, f"seed{args.seed}_bad.log"))
    if bad_code == 0 or not bad_failed:
        print("the bench passed a result that was changed on purpose")
        failed += 1

    if code != 0 and failed == 0:
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
