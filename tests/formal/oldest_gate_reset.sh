#!/usr/bin/env bash
# Oldest gate reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mutation=${1:-gate}
reset_edges=${2:-2}
bound=${BOUND_FRAMES:-30}
build=${FORMAL_BUILD:-$root/build/formal}/oldest_${mutation}_${reset_edges}
mkdir -p "$build"
cd "$build"
rm -rf oldest_gate_induction

# Copy the sources
cp "$root/rtl/window_distributor.v" "$root/rtl/clock_gate.v" "$root/rtl/sync_cell.v" \
  "$root/tests/models/icg_cell.v" "$root/tests/formal/icg_blackbox.v" \
  "$root/tests/formal/oldest_gate_miter.sv" "$root/tests/formal/oldest_gate_induction.sv" \
  "$root/tests/formal/oldest_gate_induction.sby" .
echo "-G RESET_EDGES=$reset_edges" > options.f

# Build the mutant
# gate drops the reset from the gate enable, branch drops the register's own
# reset branch, which must be seen.
rename='s/^module window_distributor /module window_distributor_mutant /'
case "$mutation" in
  gate)   edit='s/\.enable      (rst | oldest_clear)/.enable      (oldest_clear)/' ;;
  branch) edit='/always @(posedge oldest_clock)/,/^  end/s/if (rst)/if (1'"'"'b0)/' ;;
  *)      echo "FAIL unknown mutation $mutation"; exit 1 ;;
esac
sed -e "$rename" -e "$edit" window_distributor.v > mutant.v
changed=$(diff window_distributor.v mutant.v | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "FAIL the $mutation mutation changed $changed lines instead of 2"
  exit 1
fi
echo "mutant $mutation, reset held for at least $reset_edges edges, build in $build"

# Build the single-clock model
# Every clock gate becomes an enable on the flops it clocks, which is exact
# because the gate latch samples the enable while clk is low. The proof also
# assumes that every flop starts at 0, that scan_en stays low and that rst_n
# stays low for at least the given number of edges once it is sampled low.
if ! yosys -q -l induction.log -s "$root/tests/formal/oldest_gate_induction.ys" > /dev/null 2>&1; then
  grep -m3 ERROR induction.log || true
  echo "FAIL the induction model did not build"
  exit 1
fi
python3 "$root/tests/formal/oldest_gate_model.py" flat.json model.json oldest_gate_induction

# Prove the strengthened miter by k-induction
sby -f oldest_gate_induction.sby > sby.log 2>&1 || true
status=$(grep -o 'DONE ([A-Z]*' sby.log | tail -1 | cut -c7- || true)
grep -E 'summary: engine_0|Assert failed in|failed assertion' sby.log | sed 's/^SBY *[0-9:]* \[[a-z_]*\] //' || true
if [ "$status" != "PASS" ]; then
  echo "FAIL k-induction returned ${status:-no result}, see $build/sby.log"
  exit 1
fi
echo "k-induction closed"

# Search the latch model for a difference
# The induction model treats every clock gate as an enable, so the miter with
# the gate latches is also searched for a bounded depth. One frame is one step
# of the global clock, and a clk cycle takes two.
if ! yosys -q -l yosys.log -s "$root/tests/formal/oldest_gate_reset.ys" > /dev/null 2>&1; then
  grep -m3 ERROR yosys.log || true
  echo "FAIL the latch miter did not build"
  exit 1
fi
yosys-abc -c "read_aiger miter.aig; fold; strash; bmc3 -F $bound" > bmc.log 2>&1
if grep -q 'was asserted in frame' bmc.log; then
  echo "FAIL difference found: $(grep 'was asserted in frame' bmc.log)"
  exit 1
fi
if ! grep -q 'No output asserted in' bmc.log; then
  echo "FAIL the bounded search did not finish: $(tail -1 bmc.log)"
  exit 1
fi
echo "no difference in $bound frames of the latch model"
echo "PASS no difference at any depth in the single-clock model"
