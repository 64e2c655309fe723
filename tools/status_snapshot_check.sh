#!/bin/bash
# Release 2.3's top-level bench in poppy with tests/assertions/status_snapshot_check.sv bound into the status
# crossing, over every run that the design description lists: status_snapshot_check.sh SOURCE BUILD [fault]
# SOURCE is release 2.3's assembled source folder (make GRADE=1200lp grade-source). Passes only if every run ends
# in BENCH PASS with the check's line and no miss, and one run meets a core reset with a request outstanding. With
# "fault", the bench runs on the status crossing of releases 1.0 to 2.1 (rtl/rim_handshake_status.sv), whose
# snapshot reloads in a core reset, and must fail.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
source=${1:-}
build=${2:-}
mode=${3:-}

fail() {
  echo "status snapshot check: $* FAIL"
  exit 1
}

[ -n "$source" ] && [ -n "$build" ] || fail "usage: $0 SOURCE BUILD [fault]"
[ -d "$source" ] || fail "no source folder $source"
source=$(cd "$source" && pwd)
design=$source/design.json
[ -s "$design" ] || fail "no design description $design"
command -v poppy > /dev/null || fail "poppy not found"
rm -rf "$build" && mkdir -p "$build"
build=$(cd "$build" && pwd)

# Files, bench runs and period from the design description; the fault run takes the earlier releases' crossing
python3 - "$design" "$source" "$root" "$build" "$mode" <<'PYTHON' || fail "the design description was not read"
import json, pathlib, sys
design, source, root, build, mode = json.load(open(sys.argv[1])), sys.argv[2], sys.argv[3], pathlib.Path(sys.argv[4]), sys.argv[5]
files = [f"{source}/rtl/{path.rsplit('/', 1)[1]}" for path in design["files"]]
crossing = f"{source}/rtl/rim_handshake_status.sv"
if crossing not in files:
    sys.exit("the design description lists no rim_handshake_status.sv")
if mode == "fault":
    files[files.index(crossing)] = f"{root}/rtl/rim_handshake_status.sv"
files += [f"{root}/models/{name}" for name in ("ICGx1_ASAP7_75t_L.sv", "fakeram_256x128.sv", "fakeram_256x64.sv")]
files += [f"{source}/tb/{path.rsplit('/', 1)[1]}" for path in design["bench"]["files"]]
files.append(f"{root}/tests/assertions/status_snapshot_check.sv")
(build / "files.f").write_text("\n".join(files) + "\n")
(build / "runs.txt").write_text("\n".join(design["bench"]["plusargs"]) + "\n")
period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
(build / "period.txt").write_text(f"{period}\n")
(build / "top.txt").write_text(design["bench"]["top"] + "\n")
PYTHON
while read -r file; do
  [ -s "$file" ] || fail "missing $file"
done < "$build/files.f"
if [ "$mode" = fault ]; then
  cmp -s "$root/rtl/rim_handshake_status.sv" "$source/rtl/rim_handshake_status.sv" \
    && fail "the fault run's crossing equals release 2.3's"
fi
period=$(cat "$build/period.txt")
top=$(cat "$build/top.txt")

# The layout flow exports LIBS, which the simulator's generated makefiles would read.
unset LIBS

index=0
reached=0
failed=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  index=$((index + 1))
  log=$build/run_$index.log
  # The bench reads its cases from tests/cases under the folder it runs in.
  # shellcheck disable=SC2086
  (cd "$source" && timeout 600 poppy sim -f "$build/files.f" --top "$top" --seed 1 --threads 4 \
    --build-threads 4 $plusargs +period_ns="$period") > "$log" 2>&1
  status=$?
  line=$(grep '^STATUS SNAPSHOT CHECK: [0-9]' "$log" | tail -1)
  echo "run $index ($plusargs): exit $status; $(grep -E '^BENCH (PASS|FAIL)' "$log" | head -1); ${line:-no check line}"
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || [ -z "$line" ] || \
      ! [[ $line =~ ,\ 0\ misses$ ]]; then
    grep -m 3 'STATUS SNAPSHOT CHECK: the\|^ERROR' "$log"
    failed=$((failed + 1))
    continue
  fi
  edges=$(echo "$line" | sed -E 's/^STATUS SNAPSHOT CHECK: [0-9]+ changes, ([0-9]+) core reset edges.*/\1/')
  [ "$edges" -gt 0 ] && reached=$((reached + 1))
done < "$build/runs.txt"

[ $index -gt 0 ] || fail "the design description lists no run"
[ $failed -eq 0 ] || fail "$failed of $index runs failed"
[ $reached -gt 0 ] || fail "no run meets a core reset with a request outstanding"
echo "status snapshot check: $index runs, $reached with a core reset and a request outstanding, no snapshot change under an outstanding request PASS"
