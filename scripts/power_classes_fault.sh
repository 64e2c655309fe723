#!/usr/bin/env bash
# The power classes must pass on the sign-off runs and fail on each damaged copy
set -u
cd "$(dirname "$0")/.."

corr=${POWER_CORR_SIGNOFF:-build/signoff/rim_corr}
top=${POWER_TOP_SIGNOFF:-build/signoff/rim_top_eco}
for run in "$corr" "$top"; do
    if [ ! -f "$run/report.json" ]; then
        echo "power classes fault: no sign-off run in $run"
        exit 1
    fi
done
corr=$(realpath "$corr")
top=$(realpath "$top")
corr_limits=${POWER_CORR_LIMITS:-signoff/rim_corr.limits.toml}
top_limits=${POWER_TOP_LIMITS:-signoff/rim_top.limits.toml}
build=${POWER_BUILD:-build/power}/fault
rm -rf "$build"
mkdir -p "$build"

partition() {
    python3 scripts/power_classes.py --run "$1" --limits "${2:-$corr_limits}"
}

block() {
    python3 scripts/power_classes.py --run "$1" --limits "$top_limits" --partition-run "$2" \
        --partition-limits "$corr_limits"
}

# expect_failure NAME PATTERN COMMAND...
# The run must exit non-zero with PATTERN in its FAIL line, so that a crash or another fault
# does not count as caught.
status=0
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$build/$name.log" 2>&1; then
        echo "fault $name: passed, see $build/$name.log"
        status=1
        return
    fi
    local line
    line=$(grep -E -- "^power classes: .*$pattern.* FAIL$" "$build/$name.log" | head -1)
    if [ -z "$line" ]; then
        echo "fault $name: failed without '$pattern', see $build/$name.log"
        status=1
        return
    fi
    echo "fault $name: caught (${line#power classes: })"
}

# copy_run NAME RUN: a folder that links to RUN's report and table, for one of them to be replaced
copy_run() {
    mkdir -p "$build/$1/power"
    ln -s "$2/report.json" "$build/$1/report.json"
    ln -s "$2/power/instances.tsv" "$build/$1/power/instances.tsv"
}

# edit_report NAME RUN FIGURE DELTA: the copy's report, RUN's with one figure moved
edit_report() {
    rm "$build/$1/report.json"
    python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"][sys.argv[3]] += float(sys.argv[4])
json.dump(report, open(sys.argv[2], "w"), indent=1)
' "$2/report.json" "$build/$1/report.json" "$3" "$4"
}

# edit_table NAME RUN AWK: the copy's table, RUN's rewritten by AWK at full precision
# A copy that comes out unchanged, as when the picked row is no longer there, fails the run.
edit_table() {
    rm "$build/$1/power/instances.tsv"
    awk -F'\t' -v OFS='\t' -v OFMT=%.17g -v CONVFMT=%.17g "$3" "$2/power/instances.tsv" \
        > "$build/$1/power/instances.tsv"
    if cmp -s "$2/power/instances.tsv" "$build/$1/power/instances.tsv"; then
        echo "fault $1: the copy came out unchanged"
        status=1
    fi
}

# Real runs
if partition "$corr" > "$build/partition.log" 2>&1; then
    echo "partition: passes"
else
    echo "partition: fails on the real run, see $build/partition.log"
    status=1
fi
if block "$top" "$corr" > "$build/block.log" 2>&1; then
    echo "block: passes"
else
    echo "block: fails on the real runs, see $build/block.log"
    status=1
fi

# Partition: a clock tree buffer's row dropped
copy_run drop_row "$corr"
edit_table drop_row "$corr" '$1 ~ /^clkbuf_0_/ && !done { done = 1; next } { print }'
expect_failure drop_row "report.s power_mw" partition "$build/drop_row"

# Partition: a placed cell of under 0.5 nW dropped, which no sum can see
copy_run drop_small "$corr"
edit_table drop_small "$corr" \
    'NR > 1 && !done && $2 !~ /^(FILLER|TAPCELL)/ && $6 > 0 && $6 < 5e-10 { done = 1; next } { print }'
expect_failure drop_small "placed_cells" partition "$build/drop_small"

# Partition: the 256x128 SRAM's row doubled, parts and total
copy_run sram_doubled "$corr"
edit_table sram_doubled "$corr" '$2 == "fakeram_256x128" { for (i = 3; i <= 6; i++) $i = $i * 2 } { print }'
expect_failure sram_doubled "report.s power_mw" partition "$build/sram_doubled"

# Partition: the same SRAM's total doubled alone
copy_run sram_total "$corr"
edit_table sram_total "$corr" '$2 == "fakeram_256x128" { $6 = $6 * 2 } { print }'
expect_failure sram_total "total is not the sum of its parts" partition "$build/sram_total"

# Partition: the report's power 0.5 mW higher
copy_run report_power "$corr"
edit_report report_power "$corr" power_mw 0.5
expect_failure report_power "report.s power_mw" partition "$build/report_power"

# Partition: the report's macro power 0.5 mW higher
copy_run report_macro "$corr"
edit_report report_macro "$corr" macro_power_mw 0.5
expect_failure report_macro "report.s macro_power_mw" partition "$build/report_macro"

# Partition: limits that give the 256x64 SRAM 3 mW
sed 's/^fakeram_256x64 = .*/fakeram_256x64 = 3.0/' "$corr_limits" > "$build/limits_256x64.toml"
expect_failure limits_figure "report.s power_mw" partition "$corr" "$build/limits_256x64.toml"

# Partition: a row that does not parse
copy_run unparsed "$corr"
edit_table unparsed "$corr" '$1 ~ /^clkbuf_0_/ && !done { $4 = "n/a"; done = 1 } { print }'
expect_failure unparsed "unparsed" partition "$build/unparsed"

# Partition: no table
copy_run missing "$corr"
rm "$build/missing/power/instances.tsv"
expect_failure missing "can't read" partition "$build/missing"

# Partition: an SRAM of a size without a figure
copy_run unknown_cell "$corr"
edit_table unknown_cell "$corr" '$2 == "fakeram_256x128" { $2 = "fakeram_512x32" } { print }'
expect_failure unknown_cell "neither a library cell nor a macro" partition "$build/unknown_cell"

# Partition: a clock tree buffer under a name outside the clock tree's
copy_run clock_renamed "$corr"
edit_table clock_renamed "$corr" '$1 ~ /^clkbuf_0_/ && !done { sub(/^clkbuf/, "ctsbuf", $1); done = 1 } { print }'
expect_failure clock_renamed "report.s clock_power_mw" partition "$build/clock_renamed"

# Top: a partition run other than the one the top read, sound in itself (its die 1 um2 larger)
copy_run other_partition "$corr"
edit_report other_partition "$corr" die_area_um2 1.0
expect_failure other_partition "is not the partition report" block "$top" "$build/other_partition"

# Top: the report's power 1 mW higher
copy_run top_power "$top"
edit_report top_power "$top" power_mw 1.0
expect_failure top_power "report.s power_mw" block "$build/top_power" "$corr"

# Top: a partition's row dropped
copy_run top_partition_row "$top"
edit_table top_partition_row "$top" '$2 == "rim_corr" && !done { done = 1; next } { print }'
expect_failure top_partition_row "report.s power_mw" block "$build/top_partition_row" "$corr"

exit $status
