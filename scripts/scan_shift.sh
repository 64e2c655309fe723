#!/bin/bash
# Scan shift simulation of a routed netlist through every chain
#   partition: scan_shift.sh NETLIST CHAINS [BUILD]
#   block top: scan_shift.sh NETLIST CHAINS BUILD PARTITION_NETLIST PARTITION_CHAINS
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
chains=${2:-}
build=${3:-build/scan_shift/run}
partition_netlist=${4:-}
partition_chains=${5:-}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
sram_models="models/fakeram_256x128.sv models/fakeram_256x64.sv"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# inputs
[ -n "$netlist" ] && [ -n "$chains" ] || fail "usage: $0 NETLIST CHAINS [BUILD [PARTITION_NETLIST PARTITION_CHAINS]]"
if [ -n "$partition_netlist" ]; then
  [ -n "$partition_chains" ] || fail "partition netlist given without its chain list"
  level=top
else
  level=partition
fi
for file in "$netlist" "$chains" $partition_netlist $partition_chains tests/scan_shift_tb.sv $sram_models; do
  [ -s "$file" ] || fail "missing $file"
done
[ -d "$cells" ] || fail "no cell models in '$cells' (FLOW_HOME)"
for tool in iverilog vvp timeout /usr/bin/time; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$build"
mkdir -p "$build/cells"

# Cell models for both Vt flavours
# The kit gives the RVT models only, and the names are changed to LVT and SLVT in a copy. Flops get a
# clock-to-output delay of 50 ps in the copy. In a zero-delay run a flop whose clock passes more
# buffers could otherwise take the new output of the flop before it.
for vt in L SL; do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e "s/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.05 (\2, int_fwire_\3);/" \
      "$file" > "$build/cells/$(basename "$file" .v)_$vt.v"
  done
done
delayed=$(grep -c "buf #0.05 (QN, int_fwire_IQN)" "$build"/cells/asap7sc7p5t_SEQ_*_L.v || true)
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the kit's sequential models"

# Netlists without fill and tap cells
# These have no pins, and at the top they are four fifths of the instances.
strip_physical() {
  grep -vE "^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_S?L\s+\S+\s*\(\);\s*$" "$1" > "$2" || true
}
strip_physical "$netlist" "$build/netlist.v"
sources="$build/netlist.v"
if [ $level = top ]; then
  strip_physical "$partition_netlist" "$build/partition.v"
  sources="$sources $build/partition.v"
fi

# Chain lists to an include
# A partition list line is: chain, flops, first flop, last flop. Partition chain i leaves the partition on
# scan_out[i] from scan_in[i]. A top list line is: scan input, scan output, flops, first flop, last flop.
# Copy k of the partition puts its chains out on scan_out[k * partition chains + i] and shares scan_in[i].
scan_width() {
  sed -nE "/^\s*$1\s*\[[0-9]+:0\]\s*$2;/ { s/.*\[([0-9]+):0\].*/\1/p; q }" "$3"
}

# Flops are counted in the first module of a file only. An idle spare flop, whose clock pin is
# on its cluster's tie net, stays out of the chains by design and is counted apart; a spare
# flop that a fix has put to use counts like any other.
count_flops_of_kind() {
  awk -v kind="$2" '
    /^[[:space:]]*endmodule/ { exit }
    /^[[:space:]]*SDFH[A-Za-z0-9]*_ASAP7_75t_S?L[[:space:]]/ { inside = 1; name = $2; text = "" }
    inside { text = text $0 }
    inside && /\);[[:space:]]*$/ {
      idle = name ~ /^spare_c[0-9][0-9]_/ && text ~ /\.CLK\(spare_c[0-9][0-9]_(lo|hi)\)/
      if ((kind == "idle") == idle) count++
      inside = 0
    }
    END { print count + 0 }' "$1"
}
count_flops() {
  count_flops_of_kind "$1" chained
}
count_spare_flops() {
  count_flops_of_kind "$1" idle
}

# Every instance of a module from the partition netlist is a copy of the partition.
if [ $level = top ]; then
  modules=$(sed -nE "s/^\s*module\s+(\w+).*/\1/p" "$partition_netlist" | paste -sd "|")
  copies=$(grep -cE "^\s*($modules)\s+\S+\s*\(" "$netlist" || true)
  [ "$copies" -gt 0 ] || fail "no partition instance in $netlist"
  partition_list=$partition_chains
  top_list=$chains
else
  copies=1
  partition_list=$chains
  top_list=/dev/null
fi
awk -v out="$build/scan_chains.svh" -v copies=$copies '
  function add(output_index, input_index, flops) {
    if (output_index in length_of) { print "scan_out[" output_index "] listed twice"; bad = 1; exit }
    length_of[output_index] = flops
    input_of[output_index] = input_index
    if (input_index + 1 > inputs) inputs = input_index + 1
    if (output_index + 1 > outputs) outputs = output_index + 1
  }
  FNR == 1 { file++ }
  NF == 0 { next }
  file == 1 && (NF != 4 || $1 != partition_count || $2 !~ /^[0-9]+$/) { print "bad line " FNR ": " $0; bad = 1; exit }
  file == 1 { partition_length[partition_count++] = $2; partition_flops += $2; next }
  file == 2 && (NF != 5 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/) { print "bad line " FNR ": " $0; bad = 1; exit }
  file == 2 { add($2, $1, $3); top_chains++; top_flops += $3 }
  END {
    if (bad) exit 1
    if (partition_count == 0) { print "no partition chains"; exit 1 }
    for (copy = 0; copy < copies; copy++)
      for (i = 0; i < partition_count; i++) add(copy * partition_count + i, i, partition_length[i])
    if (bad) exit 1
    for (i = 0; i < outputs; i++)
      if (!(i in length_of)) { print "no chain ends at scan_out[" i "]"; exit 1 }
    print "localparam int SCAN_INPUTS = " inputs ";" > out
    print "localparam int CHAINS = " outputs ";" > out
    print "function automatic int chain_input(input int chain);" > out
    print "  case (chain)" > out
    for (i = 0; i < outputs; i++) print "    " i ": return " input_of[i] ";" > out
    print "    default: return 0;" > out
    print "  endcase" > out
    print "endfunction" > out
    print "function automatic int chain_length(input int chain);" > out
    print "  case (chain)" > out
    for (i = 0; i < outputs; i++) print "    " i ": return " length_of[i] ";" > out
    print "    default: return 0;" > out
    print "  endcase" > out
    print "endfunction" > out
    print inputs, outputs, partition_count, partition_flops, top_chains, top_flops + 0
  }' "$partition_list" "$top_list" > "$build/chains.count" \
  || fail "chain lists $partition_list $top_list: $(cat "$build/chains.count")"
read scan_inputs scan_outputs partition_count partition_flops top_chains top_flops < "$build/chains.count"

# Netlists against the lists
inputs=$(scan_width input scan_in "$netlist")
outputs=$(scan_width output scan_out "$netlist")
[ -n "$inputs" ] && [ -n "$outputs" ] || fail "no scan_in or scan_out bus in $netlist"
[ $((inputs + 1)) -eq "$scan_inputs" ] || fail "$((inputs + 1)) scan inputs, $scan_inputs in the chain lists"
[ $((outputs + 1)) -eq "$scan_outputs" ] || fail "$((outputs + 1)) scan outputs, $scan_outputs in the chain lists"
if [ $level = top ]; then
  inputs=$(scan_width input scan_in "$partition_netlist")
  [ $((inputs + 1)) -eq "$partition_count" ] || fail "$((inputs + 1)) partition scan inputs, $partition_count chains listed"
  flops=$(count_flops "$partition_netlist")
  [ "$flops" -eq "$partition_flops" ] || fail "$flops scan flops in $partition_netlist, $partition_flops in its chains"
  flops=$(count_flops "$netlist")
  [ "$flops" -eq "$top_flops" ] || fail "$flops scan flops in $netlist, $top_flops in its chains"
  echo "netlist $netlist: $copies partitions of $partition_flops scan flops in $partition_count chains," \
    "$top_flops own scan flops in $top_chains chains, $scan_inputs scan inputs, $scan_outputs scan outputs;" \
    "spare flops outside the chains: $(count_spare_flops "$partition_netlist") a partition," \
    "$(count_spare_flops "$netlist") at the top"
  defines=-DRIM_TOP
  time_limit=1800
else
  flops=$(count_flops "$netlist")
  [ "$flops" -eq "$partition_flops" ] || fail "$flops scan flops in the netlist, $partition_flops in the chains"
  echo "netlist $netlist: $flops scan flops, $partition_count chains; spare flops outside the chains:" \
    "$(count_spare_flops "$netlist")"
  defines=
  time_limit=240
fi

# build and run
# Time and peak memory of each step go to its log, from /usr/bin/time.
measure() {
  local log=$1
  shift
  /usr/bin/time -f "time %e s, peak memory %M kB" -a -o "$log" timeout $time_limit "$@"
}
if ! measure "$build/build.log" iverilog -g2012 $defines -s scan_shift_tb -I "$build" -o "$build/sim" \
    tests/scan_shift_tb.sv $sram_models "$build"/cells/*.v $sources >> "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "build failed, see $build/build.log"
fi
status=0
measure "$build/run.log" vvp -n "$build/sim" >> "$build/run.log" 2>&1 || status=$?
grep -E "^(chain |SCAN SHIFT)" "$build/run.log" || true
echo "build: $(tail -1 "$build/build.log")"
echo "run: $(tail -1 "$build/run.log")"
[ $status -eq 0 ] || fail "simulation exit status $status, see $build/run.log"
grep -q "^SCAN SHIFT PASS" "$build/run.log" || fail "no PASS line in $build/run.log"
! grep -q "SCAN SHIFT FAIL" "$build/run.log" || fail "see $build/run.log"
