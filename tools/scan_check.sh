#!/bin/sh
# Scan shift check in Poppy: every chain of a stitched netlist returns a random pattern.
# Usage: tools/scan_check.sh [self-test] NETLIST [CHAIN_REPORT [OUT_DIR]]
#   CHAIN_REPORT  the stitcher's scan_chains.txt; without it the traced lengths are expected
#   OUT_DIR       default build/scan; exits 1 on a fault in a chain's wiring or its shift
#   self-test     the same check on a copy whose chain 0 is cut at its first flop; must fail
set -u
cd "$(dirname "$0")/.."
self_test=0
if [ "${1:-}" = "self-test" ]; then
  self_test=1
  shift
fi
netlist=${1:?usage: tools/scan_check.sh [self-test] NETLIST [CHAIN_REPORT [OUT_DIR]]}
report=${2:-}
out=${3:-build/scan}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
[ -s "$netlist" ] || { echo "scan check: no netlist $netlist"; exit 1; }
[ -z "$report" ] || [ -s "$report" ] || { echo "scan check: no chain report $report"; exit 1; }
cells=$out/cells

# cell models of the kit in the netlist's flavours
bash tools/kit_cells.sh "$cells" || exit 1

# The self-test leaves the scan input of chain 0's first flop open.
if [ $self_test -eq 1 ]; then
  mkdir -p "$out/self_test"
  sed 's/\.SI(scan_in\[0\])/.SI()/' "$netlist" > "$out/self_test/cut.v"
  if cmp -s "$netlist" "$out/self_test/cut.v"; then
    echo "scan check self-test: no flop takes scan_in[0], nothing to cut"
    exit 1
  fi
  netlist=$out/self_test/cut.v
  out=$out/self_test
fi

# chain lengths and inversions from the netlist
python3 tests/scan/scan_chains.py "$netlist" ${report:+--report "$report"} --header "$out/scan_chains.svh" \
  > "$out/chains.txt" 2>&1
traced=$?
cat "$out/chains.txt"
[ -s "$out/scan_chains.svh" ] || { echo "scan check: the chain tracer wrote no header"; exit 1; }

# shift in the simulator, cells without timing
start=$(date +%s)
# shellcheck disable=SC2046
poppy sim --threads 4 -nospecify +incdir+"$out" \
  "$cells/cells_L.v" "$cells/cells_SL.v" $(cat rtl/models.f) "$kit/verilog/fakeram_256x64.v" \
  "$netlist" tests/scan/scan_shift_tb.sv --top scan_shift_tb --seed 1 > "$out/shift.log" 2>&1
code=$?
echo "simulation: $(( $(date +%s) - start )) s, exit $code, log $out/shift.log"
sed -n '/^chain .*verdict$/,/^SCAN SHIFT/p' "$out/shift.log"
grep -q '^SCAN SHIFT' "$out/shift.log" || { echo "scan check: no verdict in $out/shift.log"; tail -5 "$out/shift.log"; exit 1; }

if [ $self_test -eq 1 ]; then
  if [ $traced -eq 0 ] || [ $code -eq 0 ] || ! grep -q -E '^ +0 .* FAIL$' "$out/shift.log"; then
    echo "scan check self-test: the cut chain 0 was not caught by both the tracer and the simulation"
    exit 1
  fi
  echo "scan check self-test: the cut chain 0 fails, as it must"
  exit 0
fi
if [ $code -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/shift.log"; then
  exit 1
fi
if [ $traced -ne 0 ]; then
  echo "scan check: the chains shift, but their wiring has the faults above"
  exit 1
fi
