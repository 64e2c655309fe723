#!/usr/bin/env bash
# The between-occasion scripts must pass on real inputs and fail on each damaged copy
set -u
cd "$(dirname "$0")/.."

source_dir=${IDLE_SRC:-build/g1200/src}
corr=${IDLE_CORR_RUN:-build/idle/rim_corr}
top=${IDLE_TOP_RUN:-build/idle/rim_top}
corr_workload=${IDLE_CORR_WORKLOAD:-build/g1200/signoff/rim_corr}
floor=${IDLE_FLOOR:-build/idle/floor}
corr_limits=${IDLE_CORR_LIMITS:-signoff/rim_corr_1200.limits.toml}
build=${IDLE_BUILD:-build/idle}/fault
rm -rf "$build"
mkdir -p "$build"
status=0

# expect NAME PASS|FAIL PATTERN COMMAND...
# A failure counts only with PATTERN in its FAIL line, so that a crash or another fault is not taken
# for the one planted.
expect() {
    local name=$1 wanted=$2 pattern=$3
    shift 3
    if "$@" > "$build/$name.log" 2>&1; then
        if [ "$wanted" = PASS ]; then
            echo "$name: passes"
        else
            echo "fault $name: passed, see $build/$name.log"
            status=1
        fi
        return
    fi
    if [ "$wanted" = PASS ]; then
        echo "$name: fails on real inputs, see $build/$name.log"
        status=1
        return
    fi
    local line
    line=$(grep -E -- "^[a-z ]+: .*$pattern.* FAIL$" "$build/$name.log" | head -1)
    if [ -z "$line" ]; then
        echo "fault $name: failed without '$pattern', see $build/$name.log"
        status=1
    else
        echo "fault $name: caught (${line%% FAIL})"
    fi
}

# edit_json IN OUT PYTHON: a copy of a JSON file, changed by a statement on 'data'
edit_json() {
    python3 -c '
import json, sys
data = json.load(open(sys.argv[1]))
exec(sys.argv[3])
json.dump(data, open(sys.argv[2], "w"), indent=1)
' "$1" "$2" "$3"
}

design() {
    python3 scripts/idle_design.py --source "$1" --top rim_corr --bench-top rim_corr_idle_tb \
        --bench tests/idle/rim_corr_idle_tb.sv --plusargs "+part=6" --out "$build/design_out.json"
}

# changed ORIGINAL COPY: a copy that came out unchanged fails the run
changed() {
    if cmp -s "$1" "$2"; then
        echo "fault copy $2 came out unchanged"
        status=1
    fi
}

floor_classes() {
    python3 scripts/power_floor.py --partition "$1" "$2" --top "$floor/rim_top.tsv" "$floor/rim_top.log" \
        --limits "$corr_limits"
}

energy() {
    python3 scripts/slot_energy.py --level partition "$corr_workload" "$1"
}

# Design descriptions
expect design PASS "" design "$source_dir/designs/rim_corr.json"
edit_json "$source_dir/designs/rim_corr.json" "$build/no_bench.json" 'del data["bench"]'
expect design_no_bench FAIL "has no 'bench'" design "$build/no_bench.json"
edit_json "$source_dir/designs/rim_corr.json" "$build/lost_file.json" 'data["files"][1] += ".lost"'
expect design_lost_file FAIL "does not exist" design "$build/lost_file.json"
edit_json "$source_dir/designs/rim_corr.json" "$build/other_top.json" 'data["top"] = "rim_top"'
expect design_other_top FAIL "describes rim_top" design "$build/other_top.json"

# Leakage floor
expect floor PASS "" floor_classes "$floor/rim_corr.tsv" "$floor/rim_corr.log"
awk -F'\t' '$2 ~ /^SDF/ && !done { done = 1; next } { print }' "$floor/rim_corr.tsv" > "$build/floor_dropped.tsv"
changed "$floor/rim_corr.tsv" "$build/floor_dropped.tsv"
expect floor_dropped_row FAIL "rows" floor_classes "$build/floor_dropped.tsv" "$floor/rim_corr.log"
awk -F'\t' -v OFS='\t' '$2 ~ /^SDF/ && !done { $4 = 1e-9; $6 = $5 + $4; done = 1 } { print }' \
    "$floor/rim_corr.tsv" > "$build/floor_toggling.tsv"
changed "$floor/rim_corr.tsv" "$build/floor_toggling.tsv"
expect floor_toggling FAIL "internal or switching" floor_classes "$build/floor_toggling.tsv" "$floor/rim_corr.log"
awk -F'\t' -v OFS='\t' -v OFMT=%.17g -v CONVFMT=%.17g '$2 ~ /^fakeram_256x64/ && !done { $5 = $5 * 2; $6 = $5; done = 1 } { print }' \
    "$floor/rim_corr.tsv" > "$build/floor_sram.tsv"
changed "$floor/rim_corr.tsv" "$build/floor_sram.tsv"
expect floor_sram_doubled FAIL "analysis.s total" floor_classes "$build/floor_sram.tsv" "$floor/rim_corr.log"
grep -v "^floor design" "$floor/rim_corr.log" > "$build/floor_no_total.log"
expect floor_no_total FAIL "no single" floor_classes "$floor/rim_corr.tsv" "$build/floor_no_total.log"

# Slot energy
expect energy PASS "" energy "$corr"
mkdir -p "$build/energy_moved" "$build/energy_open" "$build/energy_missing"
edit_json "$corr/report.json" "$build/energy_moved/report.json" 'data["figures"]["workload_energy_nj"] *= 1.01'
expect energy_moved FAIL "workload_energy_nj is" energy "$build/energy_moved"
edit_json "$corr/report.json" "$build/energy_open/report.json" 'data["checks"]["power"]["status"] = "not run"'
expect energy_not_run FAIL "power check" energy "$build/energy_open"
expect energy_missing FAIL "can't read" energy "$build/energy_missing"

exit $status
