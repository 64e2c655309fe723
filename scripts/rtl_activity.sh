#!/bin/bash
# Workload run of a level's RTL with a value change dump, and the gate and bus shares per cycle from it
#   rtl_activity.sh corr|top SOURCE BUILD [NETLIST_GATES_CSV]
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
source=${2:-}
build=${3:-}
netlist_gates=${4:-}

fail() {
  echo "rtl activity: $* FAIL"
  exit 1
}

# The bench finds its cases from its own file name, so the source folder is made absolute.
[ -d "$source" ] || fail "no source folder $source"
source=$(cd "$source" && pwd)

[ -n "$level" ] && [ -n "$source" ] && [ -n "$build" ] || fail "usage: $0 corr|top SOURCE BUILD [NETLIST_GATES_CSV]"
case $level in
  corr)
    design=$source/designs/rim_corr.json
    bench=rim_corr_tb
    buses="ld_data:ld_valid ld_addr:ld_valid xrd_data:xrd_valid xbd_data:xbd_valid"
    ;;
  top)
    design=$source/design.json
    bench=rim_tb
    buses="ld_data:ld_valid ld_addr:ld_valid xbd_data:xbd_valid u_xbar.in_data:u_xbar.in_data_valid
      xrd_data:xrd_valid u_xbar.in_addr:u_xbar.in_valid u_xbar.bank_addr:u_xbar.bank_valid"
    ;;
  *)
    fail "level '$level' is neither corr nor top"
    ;;
esac
[ -s "$design" ] || fail "no design description $design"
command -v verilator > /dev/null || fail "verilator not found"
rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")

# Files, workload plusargs and period from the design description
# The description names the files under the grade's source folder, which may lie elsewhere here.
read -r period plusargs < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
workload = [args for args in design["bench"]["plusargs"] if "workload" in args]
print(period, workload[0] if len(workload) == 1 else "")
' "$design")
[ -n "$plusargs" ] || fail "$design names no single workload run"
rtl=$(python3 -c '
import json, sys
print(" ".join(sys.argv[2] + "/rtl/" + path.rsplit("/", 1)[1] for path in json.load(open(sys.argv[1]))["files"]))
' "$design" "$source")
for file in $rtl "$source/tb/$bench.sv"; do
  [ -s "$file" ] || fail "missing $file"
done

# The dump module is bound into the bench, and the partitions' insides are left out of the top's dump.
echo "bind $bench vcd_dump u_vcd_dump ();" > "$build/bind.sv"
printf '`verilator_config\ntracing_off -scope "%s.dut.u_corr*"\n' "$bench" > "$build/trace.vlt"

# Build and run
# The flow's make exports LIBS (the Liberty files), which the simulator's own make would link, so it is unset.
if ! env -u LIBS verilator --binary --timing -j 4 --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module $bench -Mdir "$build/obj" -o sim "$build/trace.vlt" \
    models/ICGx1_ASAP7_75t_L.sv models/fakeram_256x128.sv models/fakeram_256x64.sv $rtl "$source/tb/$bench.sv" \
    tests/vcd_dump.sv "$build/bind.sv" > "$build/build.log" 2>&1; then
  fail "build failed, see $build/build.log"
fi
# The bench reads its cases from tests/cases under the folder it runs in.
# shellcheck disable=SC2086
if ! (cd "$source" && "$build/obj/sim" +verilator+seed+1 $plusargs +period_ns=$period +vcd="$build/run.vcd") \
    > "$build/run.log" 2>&1; then
  fail "the workload run failed, see $build/run.log"
fi
grep -q '^BENCH PASS$' "$build/run.log" || fail "the workload run did not pass, see $build/run.log"

# Shares
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
bus_args=()
for bus in $buses; do
  bus_args+=(--bus "$bus")
done
python3 scripts/rtl_activity.py --vcd "$build/run.vcd" --rtl $rtl --dut $bench.dut --top "$top" "${bus_args[@]}" \
  ${netlist_gates:+--netlist-gates "$netlist_gates"} --name "$top RTL, $plusargs" \
  --text "$build/shares.txt" --csv "$build/shares.csv"
