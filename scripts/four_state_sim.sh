#!/usr/bin/env bash
# Four-state reset simulation of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${FOUR_STATE_BUILD:-/var/cache/sassuolo/checks/four_state}
mkdir -p "$build"

# Take the design files from design.json, the macro models and the kit's clock gate
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
models=(rtl/models/*.v tests/models/icg_cell.v)

# Build with Icarus, which starts every register and memory unknown
echo "four-state: building the RTL with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb \
  tests/four_state/four_state_tb.v "${rtl[@]}" "${models[@]}" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# Run and keep the verdict of the last line
vvp -n "$build/four_state.vvp" +case=tests/cases/workload 2>&1 | tee "$build/run.log" || true
summary=$(tail -n 1 "$build/run.log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' || true)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
[[ "$summary" =~ ", 0 failed"$ ]]
