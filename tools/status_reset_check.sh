#!/bin/bash
# tests/status_reset/status_reset_tb.sv in poppy on release 2.3's RTL: status_reset_check.sh SOURCE BUILD [fault]
# SOURCE is release 2.3's assembled source folder (make GRADE=1200lp grade-source). Passes only on STATUS_RESET PASS
# with exit 0. With "fault", the STATUS and OCCASION_CYCLES reads take the copy's fields unmasked while the core is
# in reset, as in releases 1.0 to 2.2, so a read at the edge where core_ready falls returns CORE_RESET with the old
# fields, and the run must fail.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
source=${1:-}
build=${2:-}
mode=${3:-}

fail() {
  echo "status reset check: $* FAIL"
  exit 1
}

[ -n "$source" ] && [ -n "$build" ] || fail "usage: $0 SOURCE BUILD [fault]"
[ -s "$source/design.json" ] || fail "no design description in $source"
command -v poppy > /dev/null || fail "poppy not found"
source=$(cd "$source" && pwd)
rm -rf "$build" && mkdir -p "$build/rtl"
build=$(cd "$build" && pwd)

# Files from the design description, in a copy that the fault run may damage
python3 - "$source/design.json" "$source" "$root" "$build" <<'PYTHON' || fail "the design description was not read"
import json, pathlib, shutil, sys
design, source, root, build = json.load(open(sys.argv[1])), sys.argv[2], sys.argv[3], pathlib.Path(sys.argv[4])
files = []
for path in design["files"]:
    name = path.rsplit("/", 1)[1]
    shutil.copy(f"{source}/rtl/{name}", build / "rtl" / name)
    files.append(str(build / "rtl" / name))
files += [f"{root}/models/{name}" for name in ("ICGx1_ASAP7_75t_L.sv", "fakeram_256x128.sv", "fakeram_256x64.sv")]
files.append(f"{root}/tests/status_reset/status_reset_tb.sv")
(build / "files.f").write_text("\n".join(files) + "\n")
period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
(build / "period.txt").write_text(f"{period}\n")
PYTHON
while read -r file; do
  [ -s "$file" ] || fail "missing $file"
done < "$build/files.f"

if [ "$mode" = fault ]; then
  python3 - "$build/rtl/rim_regs.sv" <<'PYTHON' || fail "the mended read lines are not found once in rim_regs.sv"
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
status = [
    "      read_value = core_ready ? {8'd0, copy_ignored, copy_occasions_done, 3'd0, copy_conflict, copy_overflow, 1'b0,",
    "                                 copy_busy, copy_enabled}",
    "                              : 32'h0000_0004;",
]
cycles = "    if (at_occasion_cycles && core_ready) begin"
for line in status + [cycles]:
    if lines.count(line) != 1:
        sys.exit(f"found {lines.count(line)} times: {line.strip()}")
at = lines.index(status[0])
if lines[at:at + 3] != status:
    sys.exit("the STATUS read lines are not together")
lines[at:at + 3] = [
    "      read_value = {8'd0, copy_ignored, copy_occasions_done, 3'd0, copy_conflict, copy_overflow, !core_ready, copy_busy,",
    "                    copy_enabled};",
]
lines[lines.index(cycles)] = "    if (at_occasion_cycles) begin"
open(path, "w").write("\n".join(lines))
PYTHON
fi

# The layout flow exports LIBS, which the simulator's generated makefiles would read.
unset LIBS
log=$build/status_reset.log
timeout 600 poppy sim -f "$build/files.f" --top status_reset_tb --seed 1 --threads 4 --build-threads 4 \
  +period_ns="$(cat "$build/period.txt")" > "$log" 2>&1
status=$?
grep '^ERROR' "$log" | head -16
grep '^STATUS_RESET' "$log"
[ $status -eq 124 ] && fail "time-out after 600 s"
[ $status -eq 0 ] && [ "$(grep -c '^STATUS_RESET PASS$' "$log")" = 1 ] || fail "exit $status, see $log"
echo "status reset check: $(grep '^STATUS_RESET: [0-9]' "$log") PASS"
