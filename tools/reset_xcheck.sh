#!/bin/bash
# Four-state reset check of rim_top in poppy (arguments: RTL folder, output folder, the release's ID in hex)
set -u
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=${2:-build/xcheck}
id=${3:-52494d01}
mkdir -p "$out"
log=$out/reset_xcheck.log

# file list
{
  echo "$rtl/rim_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/rim_pkg\.sv$'
  ls models/*.sv
  echo tests/reset_xcheck_tb.sv
} > "$out/files.f"

# The layout flow exports LIBS, which the simulator's generated makefiles would read.
unset LIBS

timeout 120 poppy sim -f "$out/files.f" --top reset_xcheck_tb --seed 1 --threads 4 --build-threads 4 \
  +expected_id="$id" > "$log" 2>&1
status=$?

grep -E '^(xcheck:|XCHECK)' "$log"
if [ $status -eq 124 ]; then
  echo "reset xcheck: time-out after 120 s, see $log"
  exit 1
fi
if [ $status -ne 0 ] || [ "$(tail -1 "$log")" != "XCHECK PASS" ]; then
  grep '^ERROR' "$log" | head -10
  echo "reset xcheck: failed (exit $status), see $log"
  exit 1
fi
echo "reset xcheck: passed"
