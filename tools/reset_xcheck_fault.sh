#!/bin/bash
# The reset check must fail on a copy of the RTL whose has_beats register in rim_report has lost its reset
# (arguments: RTL folder, rtl/ without one, and the release's ID in hex)
set -u
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
id=${2:-52494d01}
fault=build/xcheck/fault
[ -s "$rtl/rim_report.sv" ] || { echo "reset xcheck fault: no rim_report.sv in $rtl"; exit 1; }
rm -rf "$fault"
mkdir -p "$fault/rtl"
cp "$rtl"/*.sv "$fault/rtl/"

# deliberate test fault, in the copy only
sed -i "s|^\( *\)has_beats <= 1'b0;|\1// deliberate test fault: reset of has_beats removed|" "$fault/rtl/rim_report.sv"
if [ "$(grep -c 'deliberate test fault' "$fault/rtl/rim_report.sv")" != 1 ]; then
  echo "reset xcheck fault: the reset of has_beats was not found in rim_report.sv"
  exit 1
fi

if tools/reset_xcheck.sh "$fault/rtl" "$fault" "$id"; then
  echo "reset xcheck fault: the check passed a copy without the reset of has_beats"
  exit 1
fi

# Only a run of the bench that reports m_axis_tvalid counts, not a build failure.
log=$fault/reset_xcheck.log
if grep -q '^XCHECK FAIL' "$log" && grep -q 'm_axis_tvalid unknown' "$log"; then
  echo "reset xcheck fault: the check failed as it must"
  exit 0
fi
echo "reset xcheck fault: the check failed without reporting m_axis_tvalid, see $log"
exit 1
