#!/bin/sh
# Between-occasion testbenches of the block and of one partition on the RTL, each with a fault run
# that must fail
set -u
cd "$(dirname "$0")/.."/..
build=${IDLE_TB_BUILD:-build/idle/tb}
rtl=${IDLE_TB_RTL:-build/g1200/src/rtl}
mkdir -p $build
passed=0
failed=0

# build TOP NAME
build() {
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      --top-module $1 -I$rtl -y $rtl -y models $rtl/rim_pkg.sv tests/idle/$1.sv -Mdir $build/$2 -o sim \
      > $build/$2.build.log 2>&1; then
    echo "$2: build failed, see $build/$2.build.log"
    failed=$((failed + 2))
    return 1
  fi
}

# run NAME EXPECTED PLUSARGS...
run() {
  name=$1
  expected=$2
  shift 2
  log=$build/$name$(echo "$@" | tr -d ' +=' | sed 's/^/./; s/^\.$//').log
  $build/$name/sim +period_ns=0.833 "$@" +verilator+seed+1 > $log 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep '^BENCH' $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log; then
    verdict=PASS
  elif grep -q 'BENCH FAIL' $log; then
    verdict=FAIL
  else
    verdict=CRASH
  fi
  if [ $verdict = $expected ]; then
    passed=$((passed + 1))
    echo "$name $*: $verdict as expected"
  else
    failed=$((failed + 1))
    echo "$name $*: $verdict, expected $expected, see $log"
    grep 'BENCH FAIL' $log | head -3
  fi
}

if build rim_idle_tb top; then
  run top PASS
  run top FAIL +fault=window
fi
if build rim_corr_idle_tb corr; then
  run corr PASS +part=6
  run corr FAIL +part=6 +fault=start
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
