#!/bin/sh
# Builds the testbench once with Verilator in build/tb/ and runs every bench run.
# Usage: tb/run.sh [plusargs of one run]   (no arguments: every run of tb/runs.txt)
set -u
cd "$(dirname "$0")/.."
out=build/tb
mkdir -p "$out"

# design files from design.json, with any of rtl/files.f that it does not name yet, then the bench's own
python3 - > "$out/files.f" <<'PY'
import json, os, sys

def expand(list_file):
    names = []
    for line in open(list_file):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.startswith("-f "):
            names += expand(line[3:].strip())
        else:
            names.append(line)
    return names

design = []
if os.path.exists("design.json"):
    design = json.load(open("design.json")).get("files") or []
missing = [name for name in expand("rtl/files.f") if name not in design]
if design and missing:
    print("design.json does not name %d files of rtl/files.f; they are added" % len(missing), file=sys.stderr)
seen = set()
for name in design + missing + expand("tb/files.f"):
    if name not in seen:
        seen.add(name)
        print(name)
PY

period=1.149
# flops and memories start from random values, as after power-up
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module seamount_tb --build-jobs 4 -Mdir "$out/obj" -o seamount_tb \
  -f "$out/files.f" > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/seamount_tb" ]; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "testbench build failed, see $out/build.log"
  exit 1
fi

if [ $# -gt 0 ]; then
  echo "$*" > "$out/runs.txt"
else
  cp tb/runs.txt "$out/runs.txt"
fi

failed=0
total_start=$(date +%s.%N)
while read -r run; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/seamount_tb" +verilator+rand+reset+2 +verilator+seed+7 $run +period_ns=$period > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-24s pass  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-24s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 3 '^ERROR' "$log"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log"
done < "$out/runs.txt"
printf 'all runs: %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
