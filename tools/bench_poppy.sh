#!/bin/sh
# Runs every testbench run of tb/runs.txt in Poppy, four-state, from the project's root.
# Usage: tools/bench_poppy.sh [seed]   Logs go to build/tb/poppy/; exits 1 when a run fails.
set -u
cd "$(dirname "$0")/.."
seed=${1:-1}
out=build/tb/poppy
mkdir -p "$out"
failed=0
while read -r run; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim --threads 4 --timescale 1ns/1ps -f tb/files.f --top seamount_tb --seed "$seed" \
    $run +period_ns=1.149 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $code -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-24s pass  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-24s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 3 -E '^ERROR|error' "$log"
    failed=$((failed + 1))
  fi
done < tb/runs.txt
[ $failed -eq 0 ]
