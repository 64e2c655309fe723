#!/usr/bin/env bash
# Fails when a tool of the flow is missing from the machine
set -euo pipefail
for command in gatesyn laypnr eqcheck poppy; do
  command -v "$command" >/dev/null || { echo "missing tool: $command"; exit 1; }
done
