#!/usr/bin/env bash
# Sassuolo-SD bench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-/var/cache/sassuolo/tb/build}
jobs=${BENCH_JOBS:-4}
tests=${BENCH_TESTS:-"workload stalls profiles core_reset ctl_reset corners wrap regmap decoder_depth unclipped"}
# Take the design files and macro models that the sign-off tool builds
listed=$(python3 -c '
import json, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/sassuolo_sd.toml", "rb"))
models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
print(" ".join(design["files"] + models))')
read -r -a rtl <<< "${BENCH_RTL:-$listed}"
read -r -a extra <<< "${BENCH_ARGS:-}"
mkdir -p "$build"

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
echo "building the bench in $build"
start=$(date +%s)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$build/obj" --cc --main --exe --prefix Vbench --top-module sassuolo_sd_tb -o bench \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  -Irtl "$build/kit_cells.v" "${rtl[@]}" tb/sassuolo_sd_tb.sv > "$build/build.log" 2>&1 \
  || { grep -m5 '%Error' "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run every test
failed=0
total=0
for test in $tests; do
  log="$build/run.$test.log"
  prlimit --core=0 --stack=1000000000 "$build/obj/bench" +verilator+seed+1 +test="$test" "${extra[@]}" +period_ns=1.25 > "$log" 2>&1 || true
  cpu=$(grep -oP '^- Verilator: cpu \K[\d.]+' "$log" || echo 0)
  total=$(echo "$total + $cpu" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-14s %6.2f s  %s  %s\n' "$test" "$cpu" "${verdict:-no verdict}" "$figures"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m3 -E '^ERROR' "$log" | sed 's/^/    /' || true
  fi
done
echo "cpu time of all runs: $total s"
echo "$failed failing runs, logs in $build"
[ "$failed" -eq 0 ]
