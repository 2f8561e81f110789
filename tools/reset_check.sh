#!/bin/sh
# Four-state reset check in Poppy: no control output of seamount is unknown once reset has acted.
# Usage: tools/reset_check.sh            the RTL of rtl/files.f
#        tools/reset_check.sh self-test  the same check on a copy whose quote_out's output_valid has lost its reset; must fail
set -u
cd "$(dirname "$0")/.."
out=${RESET_CHECK_DIR:-build/reset_check}
mkdir -p "$out"
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
files=$(grep -v -E '^[[:space:]]*(#|//|$)' rtl/files.f)

if [ "${1:-}" = "self-test" ]; then
  mkdir -p "$out/bad"
  sed 's/^\([[:space:]]*\)output_valid <= 1.b0;/\1output_valid <= output_valid;/' rtl/quote_out.sv > "$out/bad/quote_out.sv"
  if cmp -s rtl/quote_out.sv "$out/bad/quote_out.sv"; then
    echo "reset check self-test: the reset of output_valid was not found, nothing to break"
    exit 1
  fi
  files=$(echo "$files" | sed "s|^rtl/quote_out.sv$|$out/bad/quote_out.sv|")
  log="$out/self_test.log"
else
  log="$out/reset_check.log"
fi

# shellcheck disable=SC2086
poppy sim --threads 2 -D "SEAMOUNT_PRICING_LANES=${PRICING_LANES:-1}" $files $(cat rtl/models.f) "$kit/verilog/fakeram_256x64.v" \
  tests/reset/reset_x_tb.sv --top reset_x_tb --seed 1 > "$log" 2>&1
code=$?
passed=0
[ $code -eq 0 ] && grep -q '^RESET CHECK PASS' "$log" && passed=1

if [ "${1:-}" = "self-test" ]; then
  if [ $passed -eq 1 ]; then
    echo "reset check self-test: the broken copy passed, so the check cannot fail ($log)"
    exit 1
  fi
  grep -m 1 -E '^RESET CHECK FAIL' "$log" || { echo "reset check self-test: no verdict in $log"; exit 1; }
  echo "reset check self-test: the broken copy fails, as it must"
  exit 0
fi
grep -E '^RESET CHECK' "$log" || { echo "reset check: no verdict in $log"; tail -5 "$log"; exit 1; }
[ $passed -eq 1 ]
