#!/bin/sh
# Fault runs of the benches: each patch in tests/faults must make its bench fail with its message
set -u
cd "$(dirname "$0")/.."
build=${BENCH_FAULT_BUILD:-build/bench_faults}
status=0

# copy of the RTL with one patch in it
patched() {
  rm -rf $build/$1
  mkdir -p $build/$1
  cp -r rtl $build/$1/rtl
  patch -s -p1 -d $build/$1 < tests/faults/$1.patch || { echo "$1: patch does not apply"; exit 1; }
}

# the result must fail, and say why
expect_failure() {
  if grep -q '^BENCH PASS$' $2 || ! grep -q "$3" $2; then
    echo "FAULT MISSED $1: no '$3' in $2"
    status=1
  else
    echo "fault caught $1: $(grep -m1 "$3" $2)"
  fi
}

# pk_data after a partition reset, in the partition bench at sixteen lanes
patched pk_data_after_reset
CORR_TB_BUILD=$build/pk_data_after_reset/tb CORR_TB_RTL=$build/pk_data_after_reset/rtl CORR_TB_LANES=16 \
  tests/run_corr_tb.sh > $build/pk_data_after_reset/run.log 2>&1
expect_failure pk_data_after_reset $build/pk_data_after_reset/run.log "pk_data changed"

# OCCASION_CYCLES after a reset, in the top-level bench's resets run
patched occasion_cycles_kept
rtl=$build/occasion_cycles_kept/rtl
if verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
    --top-module rim_tb -I$rtl -y $rtl -y models $rtl/rim_pkg.sv tb/rim_tb.sv \
    -Mdir $build/occasion_cycles_kept/obj -o sim > $build/occasion_cycles_kept/build.log 2>&1; then
  $build/occasion_cycles_kept/obj/sim +test=resets +verilator+rand+reset+2 +verilator+seed+1 \
    > $build/occasion_cycles_kept/run.log 2>&1
  expect_failure occasion_cycles_kept $build/occasion_cycles_kept/run.log "read of 024"
else
  echo "FAULT MISSED occasion_cycles_kept: the bench does not build, see $build/occasion_cycles_kept/build.log"
  status=1
fi

# Release 1.1 on the patched copy of the tree: the top-level bench reads the copy's own cases, and
# must pass on the copy as it is and fail once the report header loses the carrier tag.
eco=build/eco/src
make -s eco-source > /dev/null || { echo "eco_tag_zero: make eco-source failed"; exit 1; }

# top-level bench of a tree with rtl, tb and tests/cases, one run
top_bench() {
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      --top-module rim_tb -I$1/rtl -y $1/rtl -y models $1/rtl/rim_pkg.sv $1/tb/rim_tb.sv \
      -Mdir $2/obj -o sim > $2/build.log 2>&1 || { echo "bench does not build, see $2/build.log" > $2/run.log; return 1; }
  $2/obj/sim $3 +verilator+rand+reset+2 +verilator+seed+1 > $2/run.log 2>&1
}

rm -rf $build/eco_clean $build/eco_tag_zero
mkdir -p $build/eco_clean $build/eco_tag_zero
if top_bench $eco $build/eco_clean +test=ring && grep -q '^BENCH PASS$' $build/eco_clean/run.log \
    && ! grep -q 'BENCH FAIL' $build/eco_clean/run.log; then
  echo "release 1.1 bench passes on the patched copy: test ring"
else
  echo "FAULT RUN BROKEN eco_tag_zero: the bench fails on the patched copy itself, see $build/eco_clean/run.log"
  status=1
fi

cp -r $eco $build/eco_tag_zero/src
patch -s -p1 -d $build/eco_tag_zero/src < tests/faults/eco_tag_zero.patch || { echo "eco_tag_zero: patch does not apply"; exit 1; }
top_bench $build/eco_tag_zero/src $build/eco_tag_zero +test=ring
expect_failure eco_tag_zero $build/eco_tag_zero/run.log "beat 0 is"

exit $status
