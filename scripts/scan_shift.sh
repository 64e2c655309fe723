#!/bin/bash
# Scan shift simulation of a partition netlist: scan_shift.sh NETLIST CHAINS [BUILD]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
chains=${2:-}
build=${3:-build/scan_shift/run}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
sram_models="models/fakeram_256x128.sv models/fakeram_256x64.sv"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# inputs
[ -n "$netlist" ] && [ -n "$chains" ] || fail "usage: $0 NETLIST CHAINS [BUILD]"
for file in "$netlist" "$chains" tests/scan_shift_tb.sv $sram_models; do
  [ -s "$file" ] || fail "missing $file"
done
[ -d "$cells" ] || fail "no cell models in '$cells' (FLOW_HOME)"
for tool in iverilog vvp; do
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

# Chain list to an include
# Each line of the list is: chain, flops, first flop, last flop.
awk -v out="$build/scan_chains.svh" '
  NF == 0 { next }
  NF != 4 || $1 != count || $2 !~ /^[0-9]+$/ { print "bad line " NR ": " $0; bad = 1; exit }
  { length_of[count++] = $2; total += $2 }
  END {
    if (bad) exit 1
    if (count == 0) { print "no chains"; exit 1 }
    print "localparam int CHAINS = " count ";" > out
    print "function automatic int chain_length(input int chain);" > out
    print "  case (chain)" > out
    for (i = 0; i < count; i++) print "    " i ": return " length_of[i] ";" > out
    print "    default: return 0;" > out
    print "  endcase" > out
    print "endfunction" > out
    print count, total
  }' "$chains" > "$build/chains.count" || fail "chain list $chains: $(cat "$build/chains.count")"
read chain_count chain_flops < "$build/chains.count"

# Netlist against the list
scan_ports=$(sed -n 's/^\s*input\s*\[\([0-9]*\):0\]\s*scan_in;/\1/p' "$netlist")
[ -n "$scan_ports" ] || fail "no scan_in bus in $netlist"
[ $((scan_ports + 1)) -eq "$chain_count" ] || fail "$((scan_ports + 1)) scan inputs, $chain_count chains listed"
scan_flops=$(grep -cE "^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_S?L\s" "$netlist" || true)
[ "$scan_flops" -eq "$chain_flops" ] || fail "$scan_flops scan flops in the netlist, $chain_flops in the chains"
echo "netlist $netlist: $scan_flops scan flops, $chain_count chains"

# build and run
if ! timeout 240 iverilog -g2012 -s scan_shift_tb -I "$build" -o "$build/sim" tests/scan_shift_tb.sv \
    $sram_models "$build"/cells/*.v "$netlist" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "build failed, see $build/build.log"
fi
status=0
timeout 240 vvp -n "$build/sim" > "$build/run.log" 2>&1 || status=$?
grep -E "^(chain |SCAN SHIFT)" "$build/run.log" || true
[ $status -eq 0 ] || fail "simulation exit status $status, see $build/run.log"
grep -q "^SCAN SHIFT PASS" "$build/run.log" || fail "no PASS line in $build/run.log"
! grep -q "SCAN SHIFT FAIL" "$build/run.log" || fail "see $build/run.log"
