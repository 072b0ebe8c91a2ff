#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
start=$(date +%s)

record() {
  local minutes
  minutes=$(awk -v s=$(( $(date +%s) - start )) 'BEGIN { printf "%.1f", s / 60 }')
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1 ($minutes min)"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (see $3, $minutes min)"
  fi
}

# Patch a copy of the locked bench for the current RTL
echo "patching a copy of the bench"
scripts/bench_sources.sh > "$out/bench_sources.log" 2>&1
record "patched bench" $? "$out/bench_sources.log"

# Start the function checks beside the flow
# They finish well before the flow, so they run at a lower priority to
# leave the cores to global placement on a shared machine.
echo "starting signoff function checks"
nice -n 10 signoff run signoff/sassuolo_sd.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j 4 > "$out/signoff_function.log" 2>&1 &
function_job=$!

# Start the four-lane configuration's design and bench checks
echo "starting signoff design and bench checks of the four-lane configuration"
nice -n 10 signoff run signoff/sassuolo_sd_4lane.toml --only design,bench \
  --out build/signoff/ci_function_4lane -j 2 > "$out/signoff_function_4lane.log" 2>&1 &
four_lane_job=$!

# Run the model's self-test
echo "running the model self-test"
python3 model/test_model.py > "$out/model.log" 2>&1
record "model self-test" $? "$out/model.log"

# Run the four-state reset simulation
echo "running the four-state reset simulation"
scripts/four_state_sim.sh > "$out/four_state.log" 2>&1
record "four-state reset simulation" $? "$out/four_state.log"

# Run the flow through global placement
echo "running the flow through global placement"
make ci-place > "$out/flow.log" 2>&1
flow_status=$?
record "flow through global placement" $flow_status "$out/flow.log"

# Start the formal check of the oldest-register gate
# It waits for global placement, which took two minutes longer with the
# check running beside it.
echo "starting the formal check of the oldest-register gate"
make -j 2 formal-oldest formal-oldest-faults > "$out/formal.log" 2>&1 &
formal_job=$!

# Check the placed database and judge its constraints and taps side by side
if [ $flow_status -eq 0 ]; then
  echo "running the flow checks and signoff --early on the placed database"
  make -j 4 ci-flow > "$out/flow_checks.log" 2>&1 &
  checks_job=$!
  signoff run signoff/sassuolo_sd.toml --early build/sassuolo_sd/3_3_stitch.odb \
    --out build/signoff/ci_early -j 8 > "$out/signoff_early.log" 2>&1 &
  early_job=$!

  wait $checks_job
  record "flow checks of the placed database" $? "$out/flow_checks.log"

  wait $early_job
  status=$?
  tail -5 "$out/signoff_early.log"
  grep -q "SIGNOFF PARTIAL" "$out/signoff_early.log"
  record "signoff --early on the placed database" $((status || $?)) "$out/signoff_early.log"
else
  record "flow checks of the placed database (no placed database)" 1 "$out/flow.log"
  record "signoff --early on the placed database (no placed database)" 1 "$out/flow.log"
fi

# Collect the formal check
wait $formal_job
record "formal check of the oldest-register gate, and its two faults" $? "$out/formal.log"

# Collect the function checks
wait $function_job
status=$?
tail -8 "$out/signoff_function.log"
grep -q "SIGNOFF PARTIAL" "$out/signoff_function.log"
record "signoff lock, design, bench, coverage and mutants" $((status || $?)) "$out/signoff_function.log"

# Collect the four-lane checks
wait $four_lane_job
status=$?
tail -4 "$out/signoff_function_4lane.log"
grep -q "SIGNOFF PARTIAL" "$out/signoff_function_4lane.log"
verdict=$?
# hold the figures to the configuration's goals, which --only leaves out
grep -o "bench_lanes=[0-9]* bench_symbols_per_kcycle=[0-9]*" "$out/signoff_function_4lane.log" \
  | awk -F'[= ]' '{ exit !($2 == 4 && $4 >= 3000) }'
record "signoff design and bench of the four-lane configuration (4 lanes, 3,000 symbols per 1,000 cycles)" \
  $((status || verdict || $?)) "$out/signoff_function_4lane.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
