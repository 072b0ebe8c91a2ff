#!/usr/bin/env bash
# Four-state reset simulation of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${FOUR_STATE_BUILD:-/var/cache/sassuolo/checks/four_state}
mkdir -p "$build"

# Take the design files and defines from the design description, the macro models and the kit's clock gate
design_json=${DESIGN_JSON:-design.json}
read -r -a rtl <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")"
read -r -a defines <<< "$(python3 -c 'import json, sys; print(" ".join("-D%s=%s" % item for item in json.load(open(sys.argv[1])).get("defines", {}).items()))' "$design_json")"
models=(rtl/models/*.v tests/models/icg_cell.v)

# Build with Icarus, which starts every register and memory unknown
echo "four-state: building the RTL with $(iverilog -V 2>&1 | head -1)"
echo "four-state: $design_json ${defines[*]}"
iverilog -g2012 "${defines[@]}" -o "$build/four_state.vvp" -s four_state_tb \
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
