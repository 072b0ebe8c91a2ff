#!/usr/bin/env bash
# Detector lane unit runs
#
# Writes windows and their expected beats with the reference model, builds
# the lane bench and runs it with several traffic patterns. Set LANE_BUILD
# for the build folder and LANE_SIM=icarus to use Icarus instead of
# Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${LANE_BUILD:-/var/cache/sassuolo/lane/unit}
sim=${LANE_SIM:-verilator}
mkdir -p "$build"

sources=(rtl/detector_lane.v rtl/lane_window_queue.v rtl/lane_next_window.v rtl/lane_tap_slots.v
  rtl/search_compress.v rtl/search_residual.v rtl/search_slicer.v rtl/search_branch.v
  rtl/search_rank.v rtl/search_select.v rtl/search_loop.v rtl/llr_stage.v
  rtl/clock_gate.v rtl/ram_2p_64x64.v rtl/ram_2p_128x64.v
  rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v tests/models/icg_cell.v
  tests/unit/detector_lane_tb.sv)

# Write the windows
echo "writing windows with the reference model"
python3 tests/unit/detector_lane_windows.py --windows 3000 --seed 11 --out "$build/mixed"
python3 tests/unit/detector_lane_windows.py --windows 1500 --seed 21 --profiles 3 --out "$build/shared"
python3 tests/unit/detector_lane_windows.py --windows 600 --seed 12 --kinds channel --out "$build/channel"
python3 tests/unit/detector_lane_windows.py --windows 600 --seed 3 --split 240 --out "$build/reset"

# Build the bench
echo "building the bench with $sim"
if [ "$sim" = icarus ]; then
  iverilog -g2012 -o "$build/lane.vvp" -Irtl "${sources[@]}"
  bench=(vvp -n "$build/lane.vvp")
else
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
    --x-initial unique --x-assign unique --Mdir "$build/obj" -o lane_bench --top-module detector_lane_tb \
    -Irtl "${sources[@]}" > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; exit 1; }
  bench=("$build/obj/lane_bench")
fi

# Run one pattern on one set of windows
failed=0
run() {
  local name=$1
  local windows=$2
  shift 2
  local count
  count=$(wc -l < "$build/$windows/windows.hex")
  (cd "$build/$windows" && "${bench[@]}" +cases="$count" "$@") > "$build/run.$name.log" 2>&1 || true
  local verdict
  verdict=$(grep -E '^LANE (PASS|FAIL)' "$build/run.$name.log" | tail -1 || true)
  printf '%-10s %s  %s  %s\n' "$name" "${verdict:-no verdict}" \
    "$(grep -m1 'checked in' "$build/run.$name.log" || true)" "$(grep '^FIGURE' "$build/run.$name.log" | sed 's/^FIGURE //' || true)"
  if [ "$verdict" != "LANE PASS" ]; then
    failed=$((failed + 1))
    grep -m3 '^ERROR' "$build/run.$name.log" | sed 's/^/    /' || true
  fi
}

run free       mixed   +ready=0 +gap=0 +tap_delay=2
run random     mixed   +ready=1 +gap=300 +tap_delay=8 +seed=3
run stalls     mixed   +ready=2 +gap=50 +tap_delay=4 +seed=4
run shared     shared  +ready=2 +gap=100 +tap_delay=20 +seed=5
run reset      reset   +split=240 +reset_beats=700 +ready=1 +gap=200 +tap_delay=5 +seed=7
run throughput channel +ready=0 +gap=0 +tap_delay=3 +measure=60

echo "$failed failing runs, logs in $build"
[ "$failed" -eq 0 ]
