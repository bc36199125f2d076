#!/bin/bash
# proves the RTL of one level or unit equal to that of another release or copy, register by register, clock gates
# as enables; with FROM_RESET set to reset inputs the last job compares the ports from that reset instead, and
# NEW_TOP and BOX_NAMES (NEW=OLD pairs) name the new release's top and boxes where their module names differ
# usage: [THREADS=N] [BUDGET=S] [FROM_RESET="RESETS"] [NEW_TOP=NAME] [BOX_NAMES="NEW=OLD ..."] tools/equiv_rtl.sh TOP \
#   "OLD_LISTS" "NEW_LISTS" OUT "LIBS" "PARAMS" "CLOCKS" "BLACKBOXES"
set -euo pipefail
top=$1
old_lists=$2
new_lists=$3
out=$4
libs=$5
params=${6:-}
clocks=${7-core_clk}
boxes=${8:-}
threads=${THREADS:-4}
budget=${BUDGET:-1200}
resets=${FROM_RESET:-}
new_top=${NEW_TOP:-$top}
start=$(date +%s)

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/old" "$work/new"

lib_args=()
lib_list=""
for lib in $libs; do
    lib_args+=(--lib "$lib")
    lib_list="$lib_list, '$lib'"
done
param_args=()
read_args=""
for param in $params; do
    param_args+=(-G "$param")
    read_args="$read_args -parameter $param"
done
box_args=()
for box in $boxes; do
    box_args+=(--blackbox "$box")
    read_args="$read_args -blackbox $box"
done
clock_list=""
for clock in $clocks; do
    clock_list="$clock_list, '$clock'"
done

# each release as its reference and as one-bit gates, the gates written before any optimisation and with every
# register kept, so that flip-flops carry their names and pair across the releases
for release in old new; do
    lists=$old_lists
    release_top=$top
    if [ $release = new ]; then
        lists=$new_lists
        release_top=$new_top
    fi
    dir=$work/$release
    grep -hv '^#' $lists | awk 'NF && !seen[$0]++' > "$dir/sources.f"

    gatesyn ref --top "$release_top" "${lib_args[@]}" "${param_args[@]}" "${box_args[@]}" -o "$dir/ref.v" \
        --findings "$dir/findings.txt" $(cat "$dir/sources.f") > "$dir/ref.log" 2>&1 \
        || { tail -20 "$dir/ref.log"; exit 1; }

    {
        echo "set_thread_count $threads"
        for lib in $libs; do
            echo "read_liberty $lib"
        done
        echo "set_register_policy keep"
        echo "set_keep_registers"
        echo "read_rtl -top $release_top$read_args $(tr '\n' ' ' < "$dir/sources.f")"
        echo "synthesize -dump blast=$dir/blast.gates.v -stop_after blast"
    } > "$dir/gates.tcl"
    gatesyn "$dir/gates.tcl" > "$dir/gates.log" 2>&1 || { tail -20 "$dir/gates.log"; exit 1; }

    # repeated modules stay modules in the gate form, so its cells are counted flat
    gatesyn counts "${lib_args[@]}" --generic --attributes --top "$release_top" -o "$dir/counts.txt" \
        "$dir/blast.gates.v" "$dir/ref.v.boxes" > "$dir/counts.log" 2>&1 || { tail -20 "$dir/counts.log"; exit 1; }
done

# scan_en is held only where the top has it
held=""
if grep -m1 "^module $new_top(" "$work/new/ref.v" | grep -qw scan_en; then
    held="constants: {scan_en: 0}"
fi

# run_job NAME GOLDEN CANDIDATE KEYS [CLAIM]: one check in the working folder, its exit status in NAME.status
run_job() {
    local claim=${5:-"mode: strict
registers: paired"}
    local golden_top=$top candidate_top=$top
    [[ $2 == old/* ]] || golden_top=$new_top
    [[ $3 == old/* ]] || candidate_top=$new_top
    cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['$2', '${2%/*}/ref.v.boxes']
  - ['$3', '${3%/*}/ref.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [${lib_list#, }]
$claim
fine_cells: both
clock: [${clock_list#, }]
control_rule: off
threads: $threads
report_json: '$1.json'
budget_wall_s: $budget
$4
JOB
    local status=0
    (cd "$work" && eqcheck --config "$1.yaml" > "$1.log" 2>&1) || status=$?
    echo $status > "$work/$1.status"
}

# each gate form against its own reference, then the releases against each other
run_job old old/ref.v old/blast.gates.v "coarse_cells: true"
run_job new new/ref.v new/blast.gates.v "coarse_cells: true"

# eqcheck pairs boxes by module name, so the new release's boxes take the old names in a copy of its gates
candidate=new/blast.gates.v
if [ -n "${BOX_NAMES:-}" ]; then
    renames=""
    for pair in $BOX_NAMES; do
        renames="$renames s/^(\\s*|module )${pair%%=*}([ (])/\\1${pair#*=}\\2/;"
    done
    mkdir -p "$work/renamed"
    sed -E "$renames" "$work/new/blast.gates.v" > "$work/renamed/blast.gates.v"
    sed -E "$renames" "$work/new/ref.v.boxes" > "$work/renamed/ref.v.boxes"
    candidate=renamed/blast.gates.v
fi

if [ -z "$resets" ]; then
    last=pair
    run_job pair old/blast.gates.v $candidate "clock_gates: as_enables
$held"
else
    # registers free, both designs started from their reset
    last=reset
    reset_map=$(printf '%s: 0, ' $resets)
    run_job reset old/blast.gates.v $candidate "clock_gates: as_enables
$held
reset: {${reset_map%, }}
reset_cycles: 1" "mode: reset
registers: free"
fi

name=$top
[ $new_top = $top ] || name="$top against $new_top"
python3 - "$work" "$name" "$(( $(date +%s) - start ))" "$last" <<'CHECK'
import json
import re
import sys

work, top, seconds, last = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
gates = {}
flops = {}
for release in ('old', 'new'):
    counts = open(f'{work}/{release}/counts.txt').read()
    gates[release] = sum(int(count) for count in re.findall(r'^\s*(\d+)\s+\S+\s+sg13g2_s?lgcp_\w+\s*$', counts, re.M))
    flops[release] = sum(int(count) for count in re.findall(r'^\s*(\d+)\s+\S+\s+\$_DFF\w*\s*$', counts, re.M))

# flip-flops by name, one copy of each repeated module
registers = {}
for release in ('old', 'new'):
    text = open(f'{work}/{release}/blast.gates.v').read()
    registers[release] = set(re.findall(r'^\s*\\\$_DFF\w*\s+(\S+)\s', text, re.M))

lines = []
failed = False
if registers['old'] != registers['new']:
    failed = True
    lines.append(f'registers: {len(registers["old"] - registers["new"])} only in the old sources, '
                 f'{len(registers["new"] - registers["old"])} only in the new')
reports = {}
for job in ('old', 'new', last):
    status = int(open(f'{work}/{job}.status').read())
    try:
        report = json.load(open(f'{work}/{job}.json'))
    except (OSError, ValueError):
        lines.append(f'{job}: no report (exit {status}), see {job}.log')
        failed = True
        continue
    reports[job] = report
    problems = []
    if status != 0 or report['verdict'] != 'EQUIVALENT':
        problems.append(f'{report["verdict"]} (exit {status}): {report["why"]}')
    for design in report['designs']:
        points = design['compare_points']
        loose = {key: points[key] for key in ('agreed_open', 'open', 'broken', 'pass_through', 'cell_mismatch')
                 if points[key]}
        loose.update({key: value for key, value in points['skipped'].items() if value})
        if loose or points['common'] != points['collected']:
            problems.append(f'the {design["role"]} has points that were not compared: {loose}')
    golden, candidate = report['designs']
    if report['comparison']['compare_points_compared'] != golden['compare_points']['common']:
        problems.append(f'{report["comparison"]["compare_points_compared"]} of '
                        f'{golden["compare_points"]["common"]} points compared')
    # with the gates taken as enables, only the gates themselves may go without a partner, and from the reset
    # nothing may
    sides = [gates['old'], gates['new']] if job == 'pair' else [0, 0]
    if job == last and not problems and [golden['compare_points']['one_sided'], candidate['compare_points']['one_sided']] \
            != sides:
        problems.append(f'one-sided points {golden["compare_points"]["one_sided"]} and '
                        f'{candidate["compare_points"]["one_sided"]}, clock gates {gates["old"]} and {gates["new"]}')
    compared = report['comparison']['compare_points_compared']
    wall = report['resources']['wall_s']
    if problems:
        failed = True
        lines.append(f'{job}: FAIL, ' + '; '.join(problems))
    else:
        lines.append(f'{job}: pass, {compared} points, {wall:.1f} s, {report["claim"]}')

if failed:
    verdict = f'equiv_rtl {top}: FAIL, see {work}'
elif last == 'pair':
    pair = reports['pair']
    golden = pair['designs'][0]['compare_points']
    verdict = (f'equiv_rtl {top}: pass, {flops["new"]} flip-flops paired by name, {golden["common"]} points '
               f'proven ({golden["top_outputs"]} outputs, {golden["sequential_inputs"]} register pins, '
               f'{golden["other"]} macro pins), {gates["new"]} clock gates taken as enables against {gates["old"]}, '
               f'{seconds} s')
else:
    golden = reports['reset']['designs'][0]['compare_points']
    verdict = (f'equiv_rtl {top}: pass from reset, {flops["new"]} flip-flops free, {golden["common"]} points '
               f'proven ({golden["top_outputs"]} outputs, {golden["sequential_inputs"]} register pins, '
               f'{golden["other"]} macro pins), {gates["new"]} clock gates taken as enables against {gates["old"]}, '
               f'{seconds} s')
with open(f'{work}/summary.txt', 'w') as out:
    out.write('\n'.join(lines + [verdict]) + '\n')
if failed:
    print('\n'.join(line for line in lines if ': pass,' not in line))
print(verdict)
sys.exit(1 if failed else 0)
CHECK
