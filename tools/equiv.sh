#!/bin/bash
# proves a placed netlist equal to the RTL with eqcheck, scan held off
# usage: tools/equiv.sh TOP FILELIST NETLIST STAGES OUT "LIBS" "PARAMS" "CLOCKS" "CONSTANTS" "RESETS"
set -euo pipefail
top=$1
files=$2
netlist=$3
stages=$4
out=$5
libs=$6
params=${7:-}
clocks=${8:-core_clk}
constants=${9:-scan_en: 0}
resets=${10:-core_rst_n: 0}
threads=${THREADS:-8}

# eqcheck refuses paths through links and inputs in its working folder
root=$(pwd)
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/st"
cp "$netlist" "$work/net/net.v"
cp -r "$(realpath "$stages")"/. "$work/st/"

lib_args=()
lib_list=""
for lib in $libs; do
    lib_args+=(--lib "$lib")
    lib_list="$lib_list, '$lib'"
done
param_args=()
for param in $params; do
    param_args+=(-G "$param")
done

gatesyn ref --top "$top" "${lib_args[@]}" "${param_args[@]}" --remove-port scan_out \
    -I rtl/common -o "$work/ref/ref.v" --findings "$work/ref/findings.txt" $(grep -v '^#' "$files") > "$work/ref.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list#, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
control_rule: off
constants: {$constants}
reset: {$resets}
reset_cycles: 8
threads: $threads
hints: ['st']
report_json: 'report.json'
budget_wall_s: 1200
JOB

cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
cd "$root"
exit $status
