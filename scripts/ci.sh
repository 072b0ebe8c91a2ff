#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (see $3)"
  fi
}

# Start the function checks beside the flow
echo "starting signoff function checks"
signoff run signoff/sassuolo_sd.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j 4 > "$out/signoff_function.log" 2>&1 &
function_job=$!

# Run the model's self-test
echo "running the model self-test"
python3 model/test_model.py > "$out/model.log" 2>&1
record "model self-test" $? "$out/model.log"

# Run the four-state reset simulation
echo "running the four-state reset simulation"
scripts/four_state_sim.sh > "$out/four_state.log" 2>&1
record "four-state reset simulation" $? "$out/four_state.log"

# Run the flow through global placement and its checks
echo "running the flow through global placement"
make ci-flow > "$out/flow.log" 2>&1
flow_status=$?
record "flow through global placement with its checks" $flow_status "$out/flow.log"

# Judge the placed database's constraints and taps
if [ $flow_status -eq 0 ]; then
  echo "running signoff --early on the placed database"
  signoff run signoff/sassuolo_sd.toml --early build/sassuolo_sd/3_3_stitch.odb \
    --out build/signoff/ci_early -j 8 > "$out/signoff_early.log" 2>&1
  status=$?
  tail -5 "$out/signoff_early.log"
  grep -q "SIGNOFF PARTIAL" "$out/signoff_early.log"
  record "signoff --early on the placed database" $((status || $?)) "$out/signoff_early.log"
else
  record "signoff --early on the placed database (no placed database)" 1 "$out/flow.log"
fi

# Collect the function checks
wait $function_job
status=$?
tail -8 "$out/signoff_function.log"
grep -q "SIGNOFF PARTIAL" "$out/signoff_function.log"
record "signoff lock, design, bench, coverage and mutants" $((status || $?)) "$out/signoff_function.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
