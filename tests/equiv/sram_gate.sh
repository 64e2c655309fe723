#!/bin/sh
# Release 2.1's gated SRAM wrappers against release 2.0's on random accesses: sram_gate.sh [fault]
# With "fault", release 2.1's gate opens only on writes, and the bench must fail.
set -u
cd "$(dirname "$0")/../.."
build=${SRAM_GATE_BUILD:-build/equiv/sram_gate}${1:+_$1}
rm -rf $build && mkdir -p $build

for width in 64 128; do
  sed "s/^module rim_sram_256x$width\b/module released_rim_sram_256x$width/" rtl/rim_sram_256x$width.sv > $build/released_$width.sv
  cp rtl_1200lp/rim_sram_256x$width.sv $build/changed_$width.sv
  if [ "${1:-}" = fault ]; then
    sed -i 's/\.enable      (chip_enable),/.enable      (chip_enable \&\& write_enable),/' $build/changed_$width.sv
    grep -q 'chip_enable && write_enable' $build/changed_$width.sv || { echo "fault edit not applied"; exit 1; }
  fi
done

verilator --binary --timing -Wno-fatal --top-module sram_gate_tb -Mdir $build/obj -o sim \
  models/ICGx1_ASAP7_75t_L.sv models/fakeram_256x64.sv models/fakeram_256x128.sv rtl/rim_clock_gate.sv \
  $build/released_64.sv $build/released_128.sv $build/changed_64.sv $build/changed_128.sv tests/equiv/sram_gate_tb.sv \
  > $build/build.log 2>&1 || { echo "sram gate bench: build failed, see $build/build.log"; exit 1; }
$build/obj/sim +verilator+seed+1 > $build/run.log 2>&1
cat $build/run.log | grep -v '^- '
if [ "${1:-}" = fault ]; then
  if grep -q '^BENCH PASS$' $build/run.log; then echo "sram gate fault: MISSED"; exit 1; fi
  echo "sram gate fault: caught"
else
  grep -q '^BENCH PASS$' $build/run.log || exit 1
fi
