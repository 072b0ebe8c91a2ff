#!/usr/bin/env bash
# Output-stall ECO bench runs
set -euo pipefail
cd "$(dirname "$0")/../.."

# Patch a copy of the released sources
eco/out_stall/prepare_sources.sh
src=${ECO_SRC:-build/out_stall/src}
design=$src/${DESIGN_JSON:-design.json}
name=$(basename "$design" .json)
build=${BENCH_BUILD:-build/out_stall/bench_$name}
jobs=${BENCH_JOBS:-4}
mkdir -p "$build"

# Take the design files, defines, macro models and runs from the patched design description
python3 - "$design" "$build" <<'PY'
import glob, json, sys, tomllib
design = json.load(open(sys.argv[1]))
build = sys.argv[2]
configs = [tomllib.load(open(path, "rb")) for path in sorted(glob.glob("signoff/*_out_stall.toml"))]
config = next((each for each in configs if each.get("design") == sys.argv[1]), configs[0])
models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
defines = [f"-D{key}={value}" for key, value in design.get("defines", {}).items()]
open(f"{build}/files.txt", "w").write("\n".join(design["files"] + models) + "\n")
open(f"{build}/defines.txt", "w").write("\n".join(defines) + "\n")
open(f"{build}/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open(f"{build}/period.txt", "w").write(f"{design['clocks'][0]['period_ns']}\n")
PY
mapfile -t rtl < "$build/files.txt"
mapfile -t defines < <(grep . "$build/defines.txt" || true)
mapfile -t runs < "$build/runs.txt"
period=$(cat "$build/period.txt")

# Pick the runs by test name
if [ -n "${BENCH_TESTS:-}" ]; then
  picked=()
  for test in $BENCH_TESTS; do
    found=""
    for run in "${runs[@]}"; do
      case " $run " in
        *" +test=$test "*) found=$run ;;
      esac
    done
    picked+=("${found:-+test=$test}")
  done
  runs=("${picked[@]}")
fi

# Model the kit's clock gate, as the sign-off tool does from its Liberty view
cat > "$build/kit_cells.v" <<'CELLS'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELLS

# Build the bench with the sign-off tool's options
echo "building the bench of $design in $build ${defines[*]}"
start=$(date +%s)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
  --Mdir "$build/obj" --cc --main --exe --prefix Vbench --top-module sassuolo_sd_tb -o bench \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  -I"$src/rtl" "$build/kit_cells.v" "${rtl[@]}" "$src/tb/sassuolo_sd_tb.sv" > "$build/build.log" 2>&1 \
  || { grep -m5 '%Error' "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run every test
failed=0
total=0
for run in "${runs[@]}"; do
  read -r -a plusargs <<< "$run"
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$run")
  log="$build/run.$test.log"
  prlimit --core=0 --stack=1000000000 "$build/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns="$period" > "$log" 2>&1 || true
  cpu=$(grep -oP '^- Verilator: cpu \K[\d.]+' "$log" || echo 0)
  total=$(echo "$total + $cpu" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-17s %6.2f s  %s  %s\n' "$test" "$cpu" "${verdict:-no verdict}" "$figures"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m3 -E '^ERROR' "$log" | sed 's/^/    /' || true
  fi
done
echo "cpu time of all runs: $total s"
echo "$failed failing runs, logs in $build"
[ "$failed" -eq 0 ]
