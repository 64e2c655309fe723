#!/bin/sh
# Partition testbench at four, eight and sixteen lanes
set -u
cd "$(dirname "$0")/.."
build=${CORR_TB_BUILD:-build/tb_corr}
rtl=${CORR_TB_RTL:-rtl}
lane_counts=${CORR_TB_LANES:-4 8 16}
mkdir -p $build
passed=0
failed=0

for lanes in $lane_counts; do
  case $lanes in
    4) runs="fourlane,1 fourlane,2,+hold_phase=3 fourlane,4,+hold_phase=1023 saturate,5 twoacc,3 fourlane,6,+reset_tick=2000" ;;
    8) runs="basic,0 multi,3 saturate,7 workload,6 saturate_all,2 multi,5,+reset_tick=1310" ;;
    16) runs="sixteenlane,0 sixteenlane,5 sixteenlane,7,+hold_phase=17 fourlane,2 twoacc,6 twoacc,4,+reset_tick=1310" ;;
  esac

  # Unknown start values are randomized so that a missing reset shows.
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      +define+RIM_LANES=$lanes --top-module rim_corr_tb -I$rtl -y $rtl -y models $rtl/rim_pkg.sv tb/rim_corr_tb.sv \
      -Mdir $build/lanes$lanes -o sim > $build/lanes$lanes.build.log 2>&1; then
    echo "lanes $lanes: build failed, see $build/lanes$lanes.build.log"
    failed=$((failed + $(echo $runs | wc -w)))
    continue
  fi

  seed=1
  for run in $runs; do
    name=$(echo $run | cut -d, -f1)
    part=$(echo $run | cut -d, -f2)
    extra=$(echo $run | cut -d, -f3-)
    log=$build/lanes$lanes.$name.part$part.log
    $build/lanes$lanes/sim +case=$name +part=$part $extra +verilator+rand+reset+2 +verilator+seed+$seed > $log 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' $log && ! grep -q 'BENCH FAIL' $log; then
      passed=$((passed + 1))
      echo "PASS lanes $lanes $run"
    else
      failed=$((failed + 1))
      echo "FAIL lanes $lanes $run, see $log"
      grep 'BENCH FAIL' $log | head -5
    fi
    seed=$((seed + 1))
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
