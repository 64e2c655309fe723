#!/usr/bin/env bash
# eqcheck of a layout netlist against the RTL: eqcheck.sh WORK NETLIST SYNTH_DIR
# The environment gives DESIGN, RTL_FILES, LIBS, CLOCKS, HELD (input=value ...), DROPPED
# (outputs that layout adds), THREADS and EQCHECK_WALL.
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
work=$(readlink -m "$1")
netlist=$2
synth=$3
rm -rf "$work"
mkdir -p "$work/inputs"

# The RTL as reference, without the outputs that only layout drives
removed=()
for port in $DROPPED; do removed+=(--remove-port "$port"); done
libraries=()
for lib in $LIBS; do libraries+=(--lib "$(readlink -f "$lib")"); done
gatesyn ref --top "$DESIGN" "${libraries[@]}" -I rtl --ignore-assertions "${removed[@]}" \
  --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" $RTL_FILES
python3 tools/drop_outputs.py "$netlist" "$work/inputs/netlist.v" $DROPPED
cp -r "$synth/hints" "$work/inputs/hints"

# Job
quoted() { local word out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; printf '%s' "$out"; }
lib_list=$(quoted $(for lib in $LIBS; do readlink -f "$lib"; done))
constants=$(for pair in $HELD; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done)
sed -e "s|@TOP@|$DESIGN|" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$(quoted $CLOCKS)|" \
    -e "s|@CONSTANTS@|${constants%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$EQCHECK_WALL|" \
    tools/eqcheck_job.yaml > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
cat run.log
grep -h "Verdict" run.log | tail -1 | sed 's/^.*Verdict: //'
exit $status
