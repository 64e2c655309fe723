#!/usr/bin/env bash
# The spare check must pass on a level's DEF and fail on three damaged copies of it, and on
# a fourth when the reach is measured to logic spares
set -u
cd "$(dirname "$0")/.."

reach=any
if [ "${1:-}" = "--reach-to" ]; then
    reach=${2:-}
    shift 2 || true
fi
if [ $# -lt 4 ] || { [ "$reach" != any ] && [ "$reach" != logic ]; }; then
    echo "usage: check_spare_distance_fault.sh [--reach-to any|logic] DEF LEF... LIMIT MIN_CLUSTERS"
    exit 2
fi
arguments=("$@")
def=${arguments[0]}
limit=${arguments[$# - 2]}
minimum=${arguments[$# - 1]}
lefs=("${arguments[@]:1:$# - 3}")

design=$(awk '$1 == "DESIGN" { print $2; exit }' "$def" 2>/dev/null)
if [ -z "$design" ]; then
    echo "fault: no DESIGN line in $def"
    exit 1
fi
build=${SPARE_FAULT_BUILD:-build/spare/checks/fault}/$design
rm -rf "$build"
mkdir -p "$build"

check() {
    python3 scripts/check_spare_distance.py "$1" --lef "${lefs[@]}" --limit "$limit" --min-clusters "$minimum" \
        --reach-to "$reach"
}

# Clean copy
if ! check "$def" > "$build/clean.log" 2>&1; then
    echo "fault $design: the check fails on $def itself, see $build/clean.log"
    exit 1
fi
echo "fault $design clean: $(grep '^spares distance:' "$build/clean.log")"

# expect_failure NAME PATTERN DAMAGE TARGET...
# The check must exit non-zero with PATTERN in one of its FAIL lines, so that a crash or an
# unreadable copy does not count as caught.
status=0
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if ! python3 scripts/damage_spares.py "$def" "$build/$name.def" "$@" > "$build/$name.log" 2>&1; then
        echo "fault $name: no damaged copy, see $build/$name.log"
        status=1
        return
    fi
    if check "$build/$name.def" >> "$build/$name.log" 2>&1; then
        echo "fault $name: the check passed, see $build/$name.log"
        status=1
        return
    fi
    if ! grep -q -E -- "$pattern" "$build/$name.log"; then
        echo "fault $name: failed without '$pattern', see $build/$name.log"
        status=1
        return
    fi
    # A caught copy goes, as the top's copies are 150 MB each.
    grep -E -- "$pattern" "$build/$name.log" | sed "s/^/fault $name: caught (/; s/\$/)/"
    rm -f "$build/$name.def"
}

# The cluster that serves the most cells, out of the clean run's table
busiest=$(awk '/^c[0-9][0-9] / { if ($2 > most) { most = $2; name = substr($1, 2) } } END { print name }' "$build/clean.log")
expect_failure drop_cluster '^spares (composition|clusters|distance): .* FAIL$' drop-cluster "$busiest"
expect_failure move_input '^spares ties: spare_c00_nand2_0/A is on .* FAIL$' move-input spare_c00_nand2_0 A
expect_failure drop_tie '^spares composition: c00 has no tielo FAIL$' drop-tie spare_c00_tielo

# Every logic spare piled onto one cluster, with the tie cells left in place, which only a
# reach measured to logic spares sees
if [ "$reach" = logic ]; then
    expect_failure move_logic '^spares distance: .* measured to logic spares, [0-9]+ cells beyond FAIL$' \
        move-logic "$busiest"
fi
exit $status
