#!/bin/bash
# The scan shift check must fail on a netlist with a broken chain or a clock gate closed in shift
#   partition: scan_shift_fault.sh [NETLIST CHAINS]
#   block top: scan_shift_fault.sh NETLIST CHAINS PARTITION_NETLIST PARTITION_CHAINS
# The damaged copies go to SCAN_FAULT_BUILD (by default build/scan_shift/fault or build/scan_shift_top/fault).
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/rim_corr/final.v}
chains=${2:-build/rim_corr/6_scan_stitch.chains.txt}
partition_netlist=${3:-}
partition_chains=${4:-}
for file in "$netlist" "$chains" $partition_netlist $partition_chains; do
  [ -s "$file" ] || { echo "missing $file"; exit 1; }
done
if [ -n "$partition_netlist" ]; then
  [ -n "$partition_chains" ] || { echo "partition netlist given without its chain list"; exit 1; }
  build=${SCAN_FAULT_BUILD:-build/scan_shift_top/fault}
  kinds="flop copy gate"
else
  build=${SCAN_FAULT_BUILD:-build/scan_shift/fault}
  kinds="flop gate"
fi
rm -rf $build
mkdir -p $build

# Damaged copies
# flop: one flop whose scan input comes straight from another flop's QN takes that flop's own scan
# input instead, so the other flop drops out of the chain and the chain is one flop shorter. At the
# top this is one of the top's own flops.
# copy: the same inside one partition instance of the top only. The damaged partition is a module of
# its own, written after the intact one, and that instance is switched to it.
# gate: one clock gate has its test enable tied low, so it stops the clock in shift whenever its
# functional enable is low.
damage() {
  python3 - "$netlist" "$partition_netlist" $build $1 <<'PYTHON'
import re
import sys

netlist, partition_netlist, build, kind = sys.argv[1:]

def cells(text, pattern):
    return list(re.finditer(r"^\s*(" + pattern + r")\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))

def pins(cell):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))}

def reconnect(text, cell, pin, net):
    old = pins(cell)[pin]
    if net == old:
        sys.exit("damage would change nothing")
    start, end = cell.span(3)
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net} )", text[start:end], count=1)
    return text[:start] + body + text[end:], old

def skip_flop(text):
    flops = cells(text, r"SDFH\w*_ASAP7_75t_S?L")
    # Spare flops leave QN open.
    driver = {pins(flop)["QN"]: flop for flop in flops if "QN" in pins(flop)}
    candidates = [flop for flop in flops if driver.get(pins(flop)["SI"]) not in (None, flop)]
    cell = candidates[len(candidates) // 2]
    skipped = driver[pins(cell)["SI"]]
    net = pins(skipped)["SI"]
    text, old = reconnect(text, cell, "SI", net)
    return text, f"{cell.group(2)} pin SI on {net} in place of {old}, so {skipped.group(2)} leaves its chain"

text = open(netlist).read()
target = f"{build}/{kind}.v"

if kind == "flop":
    text, effect = skip_flop(text)
elif kind == "copy":
    partition = open(partition_netlist).read()
    name = re.match(r"\s*module\s+(\w+)", partition).group(1)
    instances = cells(text, name)
    instance = instances[len(instances) // 2]
    damaged, effect = skip_flop(partition)
    damaged = re.sub(r"^(\s*module\s+)" + name + r"\b", r"\1" + name + "_damaged", damaged, count=1)
    start, end = instance.span(1)
    text = text[:start] + name + "_damaged" + text[end:]
    target = f"{build}/copy_top.v"
    open(f"{build}/copy_partition.v", "w").write(partition + "\n" + damaged)
    effect = f"{instance.group(2)} ({name}_damaged): {effect}"
else:
    # Spare clock gates clock nothing, so only a gate whose GCLK reaches another pin will do.
    def loaded(net):
        return len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) > 1
    gates = [gate for gate in cells(text, r"ICG\w*_ASAP7_75t_S?L")
             if "SE" in pins(gate) and pins(gate).get("GCLK") and loaded(pins(gate)["GCLK"])]
    cell = gates[len(gates) // 2]
    net = pins(cells(text, r"TIELO\w*_ASAP7_75t_S?L")[0])["L"]
    text, old = reconnect(text, cell, "SE", net)
    effect = f"{cell.group(2)} pin SE on {net} in place of {old}, so the gate no longer opens in shift"

open(target, "w").write(text)
print(f"{kind}: {effect}")
PYTHON
}

# Each check must fail, and by its own verdict rather than a build or input fault. The simulations
# run side by side, one thread each.
for kind in $kinds; do
  damage $kind > $build/$kind.damage || { cat $build/$kind.damage; exit 1; }
  cat $build/$kind.damage
  if [ $kind = copy ]; then
    arguments="$build/copy_top.v $chains $build/$kind $build/copy_partition.v $partition_chains"
  elif [ -n "$partition_netlist" ]; then
    arguments="$build/$kind.v $chains $build/$kind $partition_netlist $partition_chains"
  else
    arguments="$build/$kind.v $chains $build/$kind"
  fi
  (
    status=0
    scripts/scan_shift.sh $arguments > $build/$kind.log 2>&1 || status=$?
    echo $status > $build/$kind.status
  ) &
done
wait

# A skipped flop must shorten exactly one chain by one flop. At the top that chain must be one of the
# top's own for flop, and one of the damaged instance's for copy (copy k ends on scan_out[k * 12 + i]).
partition_count=$(grep -c . "${partition_chains:-$chains}")
if [ -n "$partition_netlist" ]; then
  name=$(sed -nE "s/^\s*module\s+(\w+).*/\1/p; T; q" "$partition_netlist")
  copies=$(grep -cE "^\s*$name\s+\S+\s*\(" "$netlist" || true)
fi
failures=0
for kind in $kinds; do
  grep -E "^(chain .* wrong|SCAN SHIFT FAIL: [0-9]+ of)" $build/$kind.log | sed "s/^/$kind: /" || true
  status=$(cat $build/$kind.status 2> /dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "$kind: the scan shift check passed a damaged netlist"
    failures=$((failures + 1))
    continue
  elif [ "$status" = none ] || ! grep -qE "^SCAN SHIFT FAIL: [0-9]+ of [0-9]+ chains" $build/$kind.log; then
    echo "$kind: the scan shift check did not run to its verdict, see $build/$kind.log"
    failures=$((failures + 1))
    continue
  fi
  [ $kind = gate ] && continue

  shortened=$(sed -nE "s/^chain ([0-9]+): [0-9]+ of [0-9]+ bits wrong for ([0-9]+) flops, scan_out follows scan_in after ([0-9]+) edges/\1 \2 \3/p" \
    $build/$kind.log)
  wrong=$(grep -cE "^chain .* wrong" $build/$kind.log || true)
  read chain flops measured <<< "${shortened:-x 0 0}"
  if [ "$wrong" -ne 1 ] || [ "$chain" = x ] || [ "$measured" -ne $((flops - 1)) ]; then
    echo "$kind: expected exactly one chain one flop short"
    failures=$((failures + 1))
  elif [ $kind = flop ] && [ -n "$partition_netlist" ] && [ "$chain" -lt $((copies * partition_count)) ]; then
    echo "$kind: chain $chain is not one of the top's own"
    failures=$((failures + 1))
  elif [ $kind = copy ]; then
    instance=$(sed -nE "s/^copy: u_corr([0-9]+) .*/\1/p" $build/copy.damage)
    if [ -z "$instance" ] || [ $((chain / partition_count)) -ne "$instance" ]; then
      echo "$kind: chain $chain does not end at the damaged instance's scan outputs"
      failures=$((failures + 1))
    fi
  fi
done
[ $failures -eq 0 ] || exit 1
echo "scan shift fault run: all damaged netlists ($kinds) were rejected"
