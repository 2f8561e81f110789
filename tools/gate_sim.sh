#!/bin/sh
# Gate-level runs of the locked bench on a netlist of the derivative, in Poppy with the kit's cell
# models and no delays: four-state from X, and two-state from all ones and from a random start as
# sign-off starts them. GATE_SIM_STARTS picks the starts, GATE_SIM_JOBS the runs side by side.
# Usage: tools/gate_sim.sh NETLIST OUT_DIR                 the runs below, each must end BENCH PASS
#        tools/gate_sim.sh self-test NETLIST OUT_DIR       the same from X on a copy whose ask lane
#                                                           is tied to the bid side; must fail
set -u
cd "$(dirname "$0")/.."
self_test=0
if [ "${1:-}" = "self-test" ]; then
  self_test=1
  shift
fi
netlist=${1:?usage: tools/gate_sim.sh [self-test] NETLIST OUT_DIR}
out=${2:?usage: tools/gate_sim.sh [self-test] NETLIST OUT_DIR}
lanes=${PRICING_LANES:-2}
[ -s "$netlist" ] || { echo "gate sim: no netlist $netlist"; exit 1; }
cells=$out/cells

# cell models of the kit in the netlist's flavours
bash tools/kit_cells.sh "$cells" || exit 1

# The ask lane's side registers take a tie-high cell; tied low, that lane prices the bid side.
if [ $self_test -eq 1 ]; then
  mkdir -p "$out/self_test"
  sed 's/TIEHIx1_ASAP7_75t_L \(.*\) (/TIELOx1_ASAP7_75t_L \1 (/; s/\.H(\(_[0-9]*_\))/.L(\1)/' "$netlist" > "$out/self_test/broken.v"
  if cmp -s "$netlist" "$out/self_test/broken.v"; then
    echo "gate sim self-test: no tie-high cell found, nothing to break"
    exit 1
  fi
  netlist=$out/self_test/broken.v
  out=$out/self_test
fi

# the runs that sign-off's gate-level simulation failed, from each start
starts=${GATE_SIM_STARTS:-x ones random}
jobs=${GATE_SIM_JOBS:-4}
[ $self_test -eq 1 ] && starts=x
list=$out/runs.txt
: > "$list"
for run in "+test=cases" "+test=random +seed=1" "+test=random +seed=2" "+test=conflicts"; do
  for start in $starts; do
    case $start in
      x) starting="" ;;
      ones) starting="--two-state=1 --two-state-fast --two-state-module seamount" ;;
      random) starting="--two-state=random:1 --two-state-fast --two-state-module seamount" ;;
      *) echo "gate sim: unknown start $start"; exit 1 ;;
    esac
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/=/_/g').$start
    echo "$name|$starting|$run" >> "$list"
  done
done
rm -f "$out"/*.status

# one run: LANES CELLS NETLIST OUT, then NAME|STARTING|RUN from the list
# shellcheck disable=SC2016
tr '\n' '\0' < "$list" | xargs -0 -P "$jobs" -n 1 sh -c '
  name=${5%%|*}; rest=${5#*|}; starting=${rest%%|*}; run=${rest#*|}
  begun=$(date +%s)
  poppy sim --threads 2 --timescale 1ns/1ps -nospecify -D SEAMOUNT_PRICING_LANES=$1 $starting \
    "$2/cells_L.v" "$2/cells_SL.v" $(cat rtl/models.f) tb/models/fakeram_256x64.v \
    rtl/seamount_pkg.sv "$3" tb/seamount_tb_if.sv tb/seamount_tb_pkg.sv tb/seamount_tb_tests.sv \
    tb/seamount_tb.sv --top seamount_tb --seed 1 $run +period_ns=1.149 > "$4/$name.log" 2>&1
  echo "$? $(( $(date +%s) - begun ))" > "$4/$name.status"
' gate_sim "$lanes" "$cells" "$netlist" "$out"

failed=0
while IFS="|" read -r name starting run; do
  status=$(cat "$out/$name.status" 2>/dev/null)
  code=${status%% *}
  seconds=${status##* }
  log=$out/$name.log
  if [ "$code" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-28s pass  %5s s\n' "$name" "$seconds"
  else
    printf '%-28s FAIL  %5s s  (%s)\n' "$name" "${seconds:-?}" "$log"
    grep -m 2 '^ERROR' "$log"
    failed=$((failed + 1))
  fi
done < "$list"

# The broken copy must be caught by the bench's own checks, not by a run that could not start.
if [ $self_test -eq 1 ]; then
  caught=$(grep -l '^BENCH FAIL' "$out"/*.log 2>/dev/null | wc -l)
  if [ "$caught" -eq 0 ]; then
    echo "gate sim self-test: no run of the broken copy ended in BENCH FAIL, so the check cannot fail"
    exit 1
  fi
  echo "gate sim self-test: the bench fails the broken copy in $caught of 4 runs, as it must"
  exit 0
fi
echo "gate sim: $failed runs failed"
[ $failed -eq 0 ]
