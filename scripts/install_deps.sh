#!/usr/bin/env bash
set -euo pipefail

missing=0
for tool in signoff yosys openroad verilator iverilog klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/sky130A" ]; then
  echo "missing sky130A kit under PDK_ROOT"
  missing=1
fi

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/sky130hd" ]; then
  echo "missing OpenROAD-flow-scripts under FLOW_HOME"
  missing=1
fi

exit $missing
