#!/usr/bin/env bash
# Each own check must fail on one bad copy of its input
set -u
cd "$(dirname "$0")/.."

build=${OWN_CHECKS_BUILD:-build/own_checks}/fault
partition=${CORR_BUILD:-build/rim_corr}
top=${FLAT_TOP:-build/route_top}
netlist=${UTILIZATION_NETLIST:-${CORR_NETLIST:-$partition/synth/rim_corr.v}}
lefs=${CHECK_LEFS:?CHECK_LEFS must list the cell and SRAM LEFs}
flat_run=${FLAT_RUN:?FLAT_RUN must give the timing command}
corr_report=${SIGNOFF_CORR_REPORT:-build/signoff/rim_corr/report.json}
rm -rf "$build"
mkdir -p "$build"

# expect_failure NAME PATTERN COMMAND...
# The check must exit non-zero, and PATTERN must match one of its FAIL lines, so that a crash
# or a missing input does not count as caught.
status=0
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$build/$name.log" 2>&1; then
        echo "fault $name: the check passed, see $build/$name.log"
        status=1
        return
    fi
    local line
    line=$(grep -E -- "$pattern" "$build/$name.log" | head -1)
    if [ -z "$line" ]; then
        echo "fault $name: failed without '$pattern', see $build/$name.log"
        status=1
        return
    fi
    echo "fault $name: caught ($line)"
}

# Vt: every other logic cell of the partition turned from LVT to SLVT
awk '/^ +[A-Za-z0-9]+_ASAP7_75t_L / && !/^ +(FILLER|TAPCELL)/ { if (turn++ % 2 == 0) sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
    "$partition/final.v" > "$build/slvt.v"
expect_failure vt '^vt rim_corr: .* FAIL$' \
    python3 scripts/check_vt_share.py "$build/slvt.v" "$top/final.v"

# Utilization: rows 15% longer, an outline sized for about 43%
awk '/^ROW / { $8 = int($8 * 1.15) } { print }' "$partition/final.def" > "$build/wide.def"
expect_failure utilization '^utilization outline: .* FAIL$' \
    python3 scripts/check_utilization.py "$netlist" "$build/wide.def" $lefs

# Channels: u_corr1 moved 2 um east
awk '/^ +- u_corr1 rim_corr / { $7 += 2000 } { print }' "$top/final.def" > "$build/moved.def"
expect_failure channels '^channels u_corr0 to u_corr1: .* FAIL$' \
    python3 scripts/check_channels.py "$build/moved.def" "$top/abstract/rim_corr.lef"

# IR drop: the partition's VDD drop raised to 2.8%
# The partition's own report stands in for the top's, which may fail on its own. That pair
# must pass before the raised copy can show anything.
python3 - "$corr_report" "$build/drop.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = "2.80000 % (at most 1), 19.60 mV at the partition's worst instance"
json.dump(report, open(sys.argv[2], "w"), indent=1)
EOF
if python3 scripts/check_ir_sum.py "$corr_report" "$corr_report" > "$build/ir_control.log" 2>&1; then
    expect_failure ir '^ir VDD: .* FAIL$' \
        python3 scripts/check_ir_sum.py "$build/drop.json" "$corr_report"
else
    echo "fault ir: the check fails on the partition's report alone, see $build/ir_control.log"
    status=1
fi

# Port clock: u_corr3's first clock buffer slowed to 90 ps at SS
expect_failure port_clock '^port clock ss spread: .* FAIL$' \
    env PORT_CLOCK_CORNER=ss PORT_CLOCK_BUILD="$build/port_clock" PORT_CLOCK_SLOW_ROOT="u_corr3 90" \
    FLAT_PARTITION_DIR="$partition" FLAT_TOP_DIR="$top" $flat_run scripts/port_clock.tcl

exit $status
