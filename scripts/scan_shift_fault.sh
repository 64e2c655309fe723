#!/bin/bash
# The scan shift check must fail on a netlist with a broken chain or a clock gate closed in shift
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/rim_corr/final.v}
chains=${2:-build/rim_corr/6_scan_stitch.chains.txt}
build=build/scan_shift/fault
[ -s "$netlist" ] || { echo "missing $netlist"; exit 1; }
[ -s "$chains" ] || { echo "missing $chains"; exit 1; }
rm -rf $build
mkdir -p $build

# Damaged copies
# flop: one flop whose scan input comes straight from another flop's QN takes that flop's own scan
# input instead, so the other flop drops out of the chain and the chain is one flop shorter.
# gate: one clock gate has its test enable tied low, so it stops the clock in shift whenever its
# functional enable is low.
damage() {
  python3 - "$netlist" $build/$1.v $1 <<'PYTHON'
import re
import sys

source, target, kind = sys.argv[1:]
text = open(source).read()

def cells(pattern):
    return list(re.finditer(r"^\s*(" + pattern + r")\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))

def pins(cell):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))}

if kind == "flop":
    flops = cells(r"SDFH\w*_ASAP7_75t_S?L")
    driver = {pins(flop)["QN"]: flop for flop in flops}
    candidates = [flop for flop in flops if driver.get(pins(flop)["SI"]) not in (None, flop)]
    cell = candidates[len(candidates) // 2]
    pin = "SI"
    skipped = driver[pins(cell)["SI"]]
    net = pins(skipped)["SI"]
    effect = f"{skipped.group(2)} leaves its chain"
else:
    gates = [gate for gate in cells(r"ICG\w*_ASAP7_75t_S?L") if "SE" in pins(gate)]
    cell = gates[len(gates) // 2]
    pin = "SE"
    net = pins(cells(r"TIELO\w*_ASAP7_75t_S?L")[0])["L"]
    effect = "the gate no longer opens in shift"

old = pins(cell)[pin]
if net == old:
    sys.exit("damage would change nothing")
start, end = cell.span(3)
body = re.sub(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net} )", text[start:end], count=1)
open(target, "w").write(text[:start] + body + text[end:])
print(f"{kind}: {cell.group(2)} pin {pin} on {net} in place of {old}, so {effect}")
PYTHON
}

# Each check must fail, and by its own verdict rather than a build or input fault. The two
# simulations run side by side.
for kind in flop gate; do
  damage $kind > $build/$kind.damage || { cat $build/$kind.damage; exit 1; }
  cat $build/$kind.damage
  (
    status=0
    scripts/scan_shift.sh $build/$kind.v "$chains" $build/$kind > $build/$kind.log 2>&1 || status=$?
    echo $status > $build/$kind.status
  ) &
done
wait

failures=0
for kind in flop gate; do
  grep -E "^(chain .* wrong|SCAN SHIFT FAIL: [0-9]+ of)" $build/$kind.log | sed "s/^/$kind: /" || true
  status=$(cat $build/$kind.status 2> /dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "$kind: the scan shift check passed a damaged netlist"
    failures=$((failures + 1))
  elif [ "$status" = none ] || ! grep -qE "^SCAN SHIFT FAIL: [0-9]+ of [0-9]+ chains" $build/$kind.log; then
    echo "$kind: the scan shift check did not run to its verdict, see $build/$kind.log"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] || exit 1
echo "scan shift fault run: both damaged netlists were rejected"
