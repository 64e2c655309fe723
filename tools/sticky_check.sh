#!/bin/bash
# tests/sticky/sticky_tb.sv in poppy on release 2.3's RTL: sticky_check.sh SOURCE BUILD [fault]
# SOURCE is release 2.3's assembled source folder (make GRADE=1200lp grade-source). Passes only on STICKY PASS with
# exit 0. With "fault", the command crossing clears CONFLICT whenever the held command's bit 4 is set, executed or
# not (the sign-off's top mutant 15 of releases 2.2 and 2.3), and the run must fail.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
source=${1:-}
build=${2:-}
mode=${3:-}

fail() {
  echo "sticky check: $* FAIL"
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
files.append(f"{root}/tests/sticky/sticky_tb.sv")
(build / "files.f").write_text("\n".join(files) + "\n")
period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
(build / "period.txt").write_text(f"{period}\n")
PYTHON

if [ "$mode" = fault ]; then
  target=$build/rtl/rim_handshake_command.sv
  line='      conflict_clear <= execute \&\& kind == COMMAND_CLEAR \&\& clear_bits\[1\];'
  [ "$(grep -c "^$line\$" "$target")" = 1 ] || fail "the fault's line is not found once in $target"
  sed -i "s/^$line\$/      conflict_clear <= clear_bits[1];/" "$target"
fi

# The layout flow exports LIBS, which the simulator's generated makefiles would read.
unset LIBS
log=$build/sticky.log
timeout 600 poppy sim -f "$build/files.f" --top sticky_tb --seed 1 --threads 4 --build-threads 4 \
  +period_ns="$(cat "$build/period.txt")" > "$log" 2>&1
status=$?
grep -E '^(STICKY|ERROR)' "$log" | head -12
[ $status -eq 124 ] && fail "time-out after 600 s"
[ $status -eq 0 ] && [ "$(grep -c '^STICKY PASS$' "$log")" = 1 ] || fail "exit $status, see $log"
echo "sticky check: $(grep '^STICKY: [0-9]' "$log") PASS"
