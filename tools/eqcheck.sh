#!/usr/bin/env bash
# Proves a netlist of seamount equal to the RTL with eqcheck, in functional mode.
# usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

netlist=$1
stages=$2
work=$3
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${EQUIV_THREADS:-4}
libs=${EQUIV_LIBS:?the slow-corner Liberty files}

file_list=${RTL_FILES:-rtl/files.f}

for input in "$netlist" "$stages" "$file_list"; do
    [[ -e $input ]] || { echo "eqcheck: missing $input" >&2; exit 1; }
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_flags=()
lib_list=()
for lib in $libs; do
    lib_flags+=(--lib "$lib")
    lib_list+=("'$lib'")
done
mapfile -t sources < <(grep -v -E '^[[:space:]]*(#|//|$)' "$file_list")

# reference from the RTL, and a copy of the netlist, both without the scan outputs
# that the layout stitches and the RTL ties low
"$synth" ref --top seamount -D "SEAMOUNT_PRICING_LANES=${PRICING_LANES:-1}" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
python3 tools/drop_outputs.py "$netlist" seamount "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# golden x and undriven nets of the RTL may take any value in the netlist
dont_care=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    dont_care=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'seamount'
verilog_design2_top: 'seamount'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: $dont_care
coarse_cells: true
clock: ['clk', 'host_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
"$equiv" --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E 'Verdict|not equivalent|difference' run.log | tail -5
exit $status
