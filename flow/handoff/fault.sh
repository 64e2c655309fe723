#!/usr/bin/env bash
# Fault runs of the hand-off checks: each must reject a damaged copy of its input
set -euo pipefail

timing=$HANDOFF/timing
fault=$HANDOFF_WORK/fault
rm -rf "$fault"
mkdir -p "$fault/timing" "$HANDOFF_LOGS"
status=0

reject() {
  local name=$1 what=$2
  shift 2
  if "$@" > "$HANDOFF_LOGS/fault_$name.log" 2>&1; then
    echo "handoff fault $name: the check passed $what"
    status=1
  else
    echo "handoff fault $name: rejected $what ($(tail -1 "$HANDOFF_LOGS/fault_$name.log"))"
  fi
}

# A report without its partition ports
awk '/^== Partition ports/ { skip = 1 } /^== Annotation/ { skip = 0 } !skip' \
  "$timing/timing_func_SS.rpt" > "$fault/cut_section.rpt"
reject cut_section "a report without its partition ports" \
  python3 flow/handoff/check_timing_reports.py --report "$fault/cut_section.rpt"

# A report with a line that is no port group
awk '/^== Block ports/ { print; getline; print; print "s_axis_*   input    none"; next } 1' \
  "$timing/timing_func_SS.rpt" > "$fault/unparsed_line.rpt"
reject unparsed_line "a report with a line that is no port group" \
  python3 flow/handoff/check_timing_reports.py --report "$fault/unparsed_line.rpt"

# A folder without shift mode at TT
cp "$timing"/*.rpt "$timing"/*.csv "$timing"/*.rst "$fault/timing/"
rm "$fault/timing/timing_shift_TT.rpt"
reject missing_corner "a folder without shift mode at TT" \
  python3 flow/handoff/check_timing_reports.py --folder "$fault/timing" --modes "$MODES" --corners "$CORNERS"

# A partition DEF with one cell fewer than its GDS
awk '/^COMPONENTS/ { inside = 1 } inside && /^ *- / && !dropped { dropped = 1; next } 1' \
  "$HANDOFF_PARTITION/final.def" > "$fault/rim_corr.def"
reject gds_partition "a partition DEF with one cell fewer" \
  python3 flow/handoff/gds.py --design rim_corr --source "$HANDOFF/rim_corr.gds" --def "$fault/rim_corr.def" \
  --output "$fault/rim_corr.gds"

exit $status
