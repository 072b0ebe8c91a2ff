#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${SCAN_SHIFT_BUILD:-/var/cache/sassuolo/checks/scan_shift}
jobs=${SCAN_SHIFT_JOBS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"

# Take the newest stage netlist with stitched chains unless one is given
netlist=${1:-}
if [ -z "$netlist" ]; then
  stage_dir=${SCAN_SHIFT_STAGES:-build/sassuolo_sd}
  for candidate in $(ls -t "$stage_dir"/*.v "$stage_dir"/*.odb 2>/dev/null || true); do
    case $(basename "$candidate") in
      3_3_stitch.odb | 3_place.odb | [4-6]_*.odb) netlist=$candidate; break ;;
      *.v) if grep -q -m1 '\.SI(' "$candidate"; then netlist=$candidate; break; fi ;;
    esac
  done
fi
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "scan: no stitched netlist found (give a .v or .odb)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "scan: netlist $netlist"

# Write a Verilog netlist from a database
if [[ "$netlist" == *.odb ]]; then
  database=$(realpath "$netlist")
  netlist=$build/netlist.v
  echo "scan: writing $netlist from the database"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$build/export.tcl"
  openroad -no_splash -no_init -exit -threads 1 "$build/export.tcl" > "$build/export.log" 2>&1 \
    || { tail -5 "$build/export.log"; echo "0 passed, 1 failed"; exit 1; }

  # Rename instances that share a name with a net
  # The flow names some of its buffers after the net they drive, which
  # OpenROAD accepts and Verilator refuses.
  python3 - "$netlist" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
pattern = re.compile(r"^(\s*\w+\s+)(\w+)(\s*\()", re.M)
renamed = 0
def rename(match):
    global renamed
    if match.group(2) not in nets:
        return match.group(0)
    renamed += 1
    return match.group(1) + match.group(2) + "_cell" + match.group(3)
text = pattern.sub(rename, text)
open(path, "w").write(text)
print("scan: renamed %d instances that share a name with a net" % renamed)
PYTHON
fi

# Model the kit cells from Liberty and trace the chains
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
read -r -a macros <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')"
python3 scripts/liberty_models.py "$netlist" "$build/cells.v" --skip "${macros[@]}" \
  || { echo "0 passed, 1 failed"; exit 1; }
python3 scripts/scan_chains.py "$netlist" "$build/cells.json" --top "$top" \
  --wrapper "$build/scan_netlist.v" --report "$build/chains.json" | tee "$build/trace.log" || true
if [ ! -s "$build/chains.json" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
read -r -a plusargs <<< "$(python3 -c '
import json, sys
chains = json.load(open(sys.argv[1]))
cycles = max(chain["length"] for chain in chains) + 256
words = ["+cycles=%d" % cycles]
for chain in chains:
    words.append("+length%d=%d" % (chain["index"], chain["length"]))
    words.append("+inverting%d=%d" % (chain["index"], chain["inverting"]))
print(" ".join(words))' "$build/chains.json")"

# Build the bench with Verilator, unless the same inputs were built before
sources=(tests/scan/scan_shift_tb.v "$build/scan_netlist.v" "$netlist" "$build/cells.v" rtl/models/*.v)
digest=$(cat "${sources[@]}" | sha1sum | cut -d' ' -f1)
if [ ! -x "$build/obj/scan_shift" ] || [ "$(cat "$build/obj/inputs.sha1" 2>/dev/null)" != "$digest" ]; then
  echo "scan: building the bench with $(verilator --version)"
  start=$(date +%s)
  rm -rf "$build/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb --Mdir "$build/obj" -j "$jobs" --x-initial unique -o scan_shift \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${sources[@]}" > "$build/build.log" 2>&1 \
    || { grep -m5 '%Error' "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
  echo "$digest" > "$build/obj/inputs.sha1"
  echo "scan: built in $(( $(date +%s) - start )) s"
fi

# Shift from a random start
"$build/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" 2>&1 \
  | grep -v -E '^- |\$finish' | tee "$build/shift.log"

passed=$(cat "$build/trace.log" "$build/shift.log" | grep -c ': pass$' || true)
failed=$(cat "$build/trace.log" "$build/shift.log" | grep -c ': FAIL$' || true)
if ! grep -q '^shift: ' "$build/shift.log"; then
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
