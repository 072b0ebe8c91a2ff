#!/usr/bin/env bash
# Sign-off of the final database
set -uo pipefail
cd "$(dirname "$0")/.."

design=sassuolo_sd
stages=${OUT:-build/$design}
config=${SIGNOFF_CONFIG:-signoff/$design.toml}
out=build/signoff_checks${VARIANT:+_$VARIANT}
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

# Start the whole sign-off run beside the project's own checks
echo "starting signoff run on $stages/6_final.odb"
# SIGNOFF_ARGS can add --record, to renew runs/signoff.csv, and SIGNOFF_JOBS
# sets the number of parallel checks.
signoff run "$config" -D stages="$stages" -j ${SIGNOFF_JOBS:-8} ${SIGNOFF_ARGS:-} > "$out/signoff.log" 2>&1 &
signoff_job=$!

# Flush every scan chain of the final netlist
echo "running the scan shift simulation of the final database"
SCAN_SHIFT_BUILD=$PWD/$out/scan_shift scripts/scan_shift_sim.sh "$stages/6_final.odb" > "$out/scan_shift.log" 2>&1
record "scan shift simulation of every chain in the final database" $? "$out/scan_shift.log"

# Look for unknown control outputs after reset
echo "running the four-state reset simulation"
FOUR_STATE_BUILD=$PWD/$out/four_state scripts/four_state_sim.sh > "$out/four_state.log" 2>&1
record "four-state reset simulation" $? "$out/four_state.log"

# Hold the final database to the floorplan, threshold and slice targets
echo "checking the final database"
CHECK_INPUT=6_final.odb openroad -no_splash -no_init -exit -threads 1 -log "$out/final_database.log" \
  scripts/check_floorplan.tcl > /dev/null 2>&1
status=$?
grep -E "^(pass|FAIL) " "$out/final_database.log"
grep -q "check: floorplan and scan targets met" "$out/final_database.log"
record "utilization, SLVT share, slice columns and chains of the final database" $((status || $?)) "$out/final_database.log"

# Hold the final database to the clock gating floor
echo "checking the clock gating of the final database"
GATING_INPUT=6_final.odb openroad -no_splash -no_init -exit -threads 1 -log "$out/clock_gating.log" \
  scripts/clock_gating_report.tcl > /dev/null 2>&1
record "share of flops behind a clock gate in the final database" $? "$out/clock_gating.log"

# Collect the verdict of the sign-off run
wait $signoff_job
status=$?
tail -12 "$out/signoff.log"
# Only SIGNOFF PASS passes. The verdict is taken apart from the record
# line, whose own command substitution would otherwise set $?.
grep -q "^SIGNOFF PASS" "$out/signoff.log"
verdict=$?
record "signoff run: $(grep -E '^SIGNOFF ' "$out/signoff.log" | tail -1)" $((status || verdict)) "$out/signoff.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
