#!/usr/bin/env bash
# Flat timing must fail on a partition left without parasitics and on a clk_core cut to 500 ps
set -u
cd "$(dirname "$0")/.."

tool=${FLAT_TOOL:-openroad}
build=${FLAT_BUILD:-build/flat}/fault
rm -rf "$build"
mkdir -p "$build"

# expect_failure NAME PATTERN VARIABLE=VALUE...
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    mkdir -p "$build/$name"
    if env "$@" FLAT_BUILD="$build/$name" FLAT_SCENE=func_ss \
        "$tool" -threads 1 -exit scripts/flat_timing.tcl >"$build/$name/run.log" 2>&1; then
        echo "fault $name: flat timing passed"
        return 1
    fi
    # The failure must come from the check itself, not from a crash or a missing input.
    if ! grep -q -- "$pattern" "$build/$name/func_ss.summary" 2>/dev/null; then
        echo "fault $name: failed without '$pattern', see $build/$name/run.log"
        return 1
    fi
    echo "fault $name: caught ($(cat "$build/$name/func_ss.summary" | tr -s ' '))"
}

status=0
expect_failure spef_left_out "unannotated drivers with loads" FLAT_SKIP_SPEF=u_corr3 || status=1
expect_failure period_500ps "negative slack, setup WNS *-" FLAT_CORE_PERIOD=500 || status=1
exit $status
