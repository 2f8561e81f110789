#!/bin/sh
# Builds the testbench once with Verilator in build/tb/ and runs every bench run.
# Usage: tb/run.sh [plusargs of one run ...]   (no arguments: all runs)
set -u
cd "$(dirname "$0")/.."
out=build/tb
mkdir -p "$out"

# design files from design.json when it lists them, else rtl/files.f
python3 - > "$out/files.f" <<'PY'
import json, os
files = []
if os.path.exists("design.json"):
    files = json.load(open("design.json")).get("files") or []
if not files:
    files = [l.strip() for l in open("rtl/files.f") if l.strip() and not l.startswith("//")]
bench = [l.strip() for l in open("tb/files.f") if l.strip() and not l.strip().startswith("-f rtl/files.f")]
seen = set()
for name in files + bench:
    if name not in seen:
        seen.add(name)
        print(name)
PY

period=1.149
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module seamount_tb --build-jobs 4 -Mdir "$out/obj" -o seamount_tb \
  -f "$out/files.f" > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/seamount_tb" ]; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "testbench build failed, see $out/build.log"
  exit 1
fi

if [ $# -gt 0 ]; then
  set -- "$*"
else
  set -- "+test=workload" "+test=cases" "+test=random +seed=1" "+test=random +seed=2" \
         "+test=conflicts" "+test=config" "+test=core_reset" "+test=host_reset" \
         "+test=xfer_resets" "+test=both_resets" "+test=snapshot"
fi

failed=0
total_start=$(date +%s.%N)
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/seamount_tb" $run +period_ns=$period > "$log" 2>&1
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
done
printf 'all runs: %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
