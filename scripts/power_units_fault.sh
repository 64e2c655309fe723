#!/usr/bin/env bash
# The power by unit, the clock gates, the clock trees and the RTL shares must pass on the real runs
# and fail on each damaged copy
set -u
cd "$(dirname "$0")/.."

corr=${UNITS_CORR_SIGNOFF:-build/g1200/signoff/rim_corr}
top=${UNITS_TOP_SIGNOFF:-build/g1200/signoff/rim_top}
for run in "$corr" "$top"; do
    if [ ! -f "$run/report.json" ]; then
        echo "power units fault: no sign-off run in $run"
        exit 1
    fi
done
corr=$(realpath "$corr")
top=$(realpath "$top")
corr_limits=${UNITS_CORR_LIMITS:-signoff/rim_corr_1200.limits.toml}
top_limits=${UNITS_TOP_LIMITS:-signoff/rim_top_1200.limits.toml}
source=${UNITS_SOURCE:-build/g1200/src}
units_build=${UNITS_BUILD:-build/g1200/power_units}
dump=$units_build/rtl_corr/run.vcd
build=$units_build/fault
if [ ! -s "$dump" ]; then
    echo "power units fault: no dump in $dump (make rtl-activity)"
    exit 1
fi
rm -rf "$build"
mkdir -p "$build"

units() {
    python3 scripts/power_units.py --run "$1" --limits "$corr_limits"
}
units_top() {
    python3 scripts/power_units.py --run "$1" --limits "$top_limits" --partition-run "$2" --partition-limits "$corr_limits"
}
gates() {
    python3 scripts/clock_gates.py --run "$1" --limits "$corr_limits"
}
tree() {
    python3 scripts/clock_tree.py --run "$1" --limits "$corr_limits"
}
shares() {
    python3 scripts/rtl_activity.py --vcd "$1" --rtl "${2:-$source/rtl}"/*.sv --dut rim_corr_tb.dut --top rim_corr \
        --bus ld_data:ld_valid
}

# expect_failure NAME PREFIX PATTERN COMMAND...
# The run must exit non-zero with PATTERN in its FAIL line, so that a crash or another fault
# does not count as caught.
status=0
expect_failure() {
    local name=$1 prefix=$2 pattern=$3
    shift 3
    if "$@" > "$build/$name.log" 2>&1; then
        echo "fault $name: passed, see $build/$name.log"
        status=1
        return
    fi
    local line
    line=$(grep -E -- "^$prefix: .*$pattern.* FAIL$" "$build/$name.log" | head -1)
    if [ -z "$line" ]; then
        echo "fault $name: failed without '$pattern', see $build/$name.log"
        status=1
        return
    fi
    echo "fault $name: caught (${line#"$prefix": })"
}

expect_pass() {
    local name=$1
    shift
    if "$@" > "$build/$name.log" 2>&1; then
        echo "$name: passes"
    else
        echo "$name: fails on the real run, see $build/$name.log"
        status=1
    fi
}

# copy_run NAME RUN: a folder that links to every input of RUN, for one of them to be replaced
copy_run() {
    mkdir -p "$build/$1"/{power,layout,activity}
    ln -s "$2/report.json" "$build/$1/report.json"
    ln -s "$2/macros" "$build/$1/macros"
    ln -s "$2/power/instances.tsv" "$build/$1/power/instances.tsv"
    ln -s "$2/layout/final.v" "$build/$1/layout/final.v"
    ln -s "$2/layout/final.def" "$build/$1/layout/final.def"
    ln -s "$2/activity/activity.tcl" "$build/$1/activity/activity.tcl"
}

# edit NAME RUN FILE PYTHON: the copy's FILE, RUN's with the Python expression applied to its text
# A copy that comes out unchanged fails the run.
edit() {
    rm "$build/$1/$3"
    python3 -c "
import re, sys
text = open(sys.argv[1]).read()
text = $4
open(sys.argv[2], 'w').write(text)
" "$2/$3" "$build/$1/$3"
    if cmp -s "$2/$3" "$build/$1/$3"; then
        echo "fault $1: the copy came out unchanged"
        status=1
    fi
}

# Real runs
expect_pass units units "$corr"
expect_pass units_top units_top "$top" "$corr"
expect_pass gates gates "$corr"
expect_pass tree tree "$corr"
head -n 400000 "$dump" > "$build/short.vcd"
expect_pass shares shares "$build/short.vcd"

# Netlist: a port register left out
flop='\\u_ports.partition[0]$_DFF_P_ '
copy_run netlist_missing "$corr"
edit netlist_missing "$corr" layout/final.v "re.sub(r'\n SDFH\w+ ' + re.escape('$flop') + r'[^;]*;', '', text)"
expect_failure netlist_missing "power units" "u_ports.partition.0.._DFF_P_ .* is not in" units "$build/netlist_missing"

# Netlist: one connection that does not parse
copy_run netlist_unparsed "$corr"
edit netlist_unparsed "$corr" layout/final.v "text.replace('.SE(', '.SE[', 1)"
expect_failure netlist_unparsed "power units" "unparsed connection" units "$build/netlist_unparsed"

# Netlist: an instance twice
copy_run netlist_twice "$corr"
edit netlist_twice "$corr" layout/final.v "re.sub(r'(\n SDFH\w+ ' + re.escape('$flop') + r'[^;]*;)', r'\1\1', text)"
expect_failure netlist_twice "power units" "appears twice" units "$build/netlist_twice"

# Netlist and table: a register of no RTL unit
copy_run unknown_unit "$corr"
edit unknown_unit "$corr" layout/final.v "text.replace('\\\\u_ports.partition[0]', '\\\\u_probe.partition[0]')"
edit unknown_unit "$corr" power/instances.tsv "text.replace('\nu_ports.partition[0]', '\nu_probe.partition[0]')"
expect_failure unknown_unit "power units" "u_probe.partition.* is in no unit" units "$build/unknown_unit"

# Table: a clock tree buffer under a name outside the clock tree's, so that the classes do not reproduce
copy_run class_totals "$corr"
edit class_totals "$corr" power/instances.tsv "text.replace('\nclkbuf_0_clk_core\t', '\nctsbuf_0_clk_core\t')"
expect_failure class_totals "power units" "report.s clock_power_mw" units "$build/class_totals"

# Views: no output pins for the SRAMs
copy_run no_views "$corr"
rm "$build/no_views/macros"
mkdir "$build/no_views/macros"
expect_failure no_views "power units" "no view with the output pins of macro" units "$build/no_views"

# Top: a partition run other than the one the top read
copy_run other_partition "$corr"
edit other_partition "$corr" report.json "re.sub(r'\"wire_length_um\": ([0-9.]+)', lambda m: '\"wire_length_um\": ' + str(float(m.group(1)) + 1), text)"
expect_failure other_partition "power units" "is not the partition report" units_top "$top" "$build/other_partition"

# Activity: no toggles of a gate's output
copy_run no_gclk "$corr"
edit no_gclk "$corr" activity/activity.tcl "re.sub(r'set \"::so::activity\(u_taps\.u_tap_gate\.u_cell\.GCLK\)\"[^\n]*\n', '', text)"
expect_failure no_gclk "clock gates" "no activity for u_taps.u_tap_gate.u_cell.GCLK" gates "$build/no_gclk"

# Activity: a line cut short
copy_run activity_unparsed "$corr"
edit activity_unparsed "$corr" activity/activity.tcl "re.sub(r'(set \"::so::activity\(u_taps\.u_tap_gate\.u_cell\.ENA\)\" \{\S+)[^\n]*', r'\1', text)"
expect_failure activity_unparsed "clock gates" "unparsed" gates "$build/activity_unparsed"

# Activity: no clock port
copy_run no_clock "$corr"
edit no_clock "$corr" activity/activity.tcl "re.sub(r'set \"::so::activity\(clk_core\)\"[^\n]*\n', '', text)"
expect_failure no_clock "clock gates" "no toggles of clk_core" gates "$build/no_clock"

# Netlist: a flop clocked from a data net
copy_run flop_off_tree "$corr"
edit flop_off_tree "$corr" layout/final.v "re.sub(r'(\n SDFH\w+ ' + re.escape('$flop') + r'[^;]*?\.CLK\()[^)]*', r'\1net1', text)"
expect_failure flop_off_tree "clock gates" "flop u_ports.partition.0.._DFF_P_ takes its clock from no clock port" \
    gates "$build/flop_off_tree"

# Routing: a clock net routed as a signal net
copy_run def_not_clock "$corr"
edit def_not_clock "$corr" layout/final.def "re.sub(r'(\n    - clknet_0_clk_core [^\n]*)\+ USE CLOCK', r'\1+ USE SIGNAL', text)"
expect_failure def_not_clock "clock tree" "clock net clknet_0_clk_core of the netlist is not a USE CLOCK net" \
    tree "$build/def_not_clock"

# Routing: a clock net without one of its buffers
copy_run def_open_pin "$corr"
edit def_open_pin "$corr" layout/final.def "re.sub(r'(\n    - clknet_0_clk_core [^\n]*?)\( clkbuf_\w+ A \) ', r'\1', text, count=1)"
expect_failure def_open_pin "clock tree" "clock net clknet_0_clk_core does not connect" tree "$build/def_open_pin"

# Netlist: a clock buffer hung on a data net
copy_run buffer_off_tree "$corr"
edit buffer_off_tree "$corr" layout/final.v "re.sub(r'(\n BUF\w+ clkbuf_leaf_0_clk_core \(\.A\()[^)]*', r'\1net1', text)"
expect_failure buffer_off_tree "clock tree" "clock buffer clkbuf_\w+ is reached from no clock port" \
    tree "$build/buffer_off_tree"

# Dump: a gate's enable left out
sed 's/^\(\s*\$var wire 1 \S\+ \)enable \$end/\1enabled $end/' "$build/short.vcd" > "$build/no_enable.vcd"
expect_failure no_enable "rtl activity" "no signal .*enable" shares "$build/no_enable.vcd"

# Dump: a change that does not parse
awk 'NR == 300000 { print "?garbled" } { print }' "$build/short.vcd" > "$build/garbled.vcd"
expect_failure garbled "rtl activity" "unparsed" shares "$build/garbled.vcd"

# Dump: no change at all
sed '/\$enddefinitions/q' "$build/short.vcd" > "$build/header.vcd"
expect_failure header_only "rtl activity" "the clock never rose" shares "$build/header.vcd"

# RTL: the taps' registers on another clock
mkdir -p "$build/rtl"
cp "$source"/rtl/*.sv "$build/rtl/"
sed -i 's/posedge tap_clock/posedge clk/' "$build/rtl/rim_corr_taps.sv"
expect_failure rtl_clock "rtl activity" "u_taps.u_tap_gate drives tap_clock, which clocks no register" \
    shares "$build/short.vcd" "$build/rtl"

exit $status
