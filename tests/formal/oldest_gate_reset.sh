#!/usr/bin/env bash
# Oldest gate reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mutation=${1:-gate}
reset_edges=${2:-2}
bound=${BOUND_FRAMES:-30}
proof_seconds=${PROOF_SECONDS:-600}
build=${FORMAL_BUILD:-/var/cache/sassuolo/formal}/oldest_${mutation}_${reset_edges}
mkdir -p "$build"
cd "$build"

# Copy the sources
cp "$root/rtl/window_distributor.v" "$root/rtl/clock_gate.v" "$root/rtl/sync_cell.v" \
  "$root/tests/models/icg_cell.v" "$root/tests/formal/oldest_gate_miter.sv" .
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

# Build the miter
if ! yosys -q -l yosys.log -s "$root/tests/formal/oldest_gate_reset.ys" > /dev/null 2>&1; then
  grep -m3 ERROR yosys.log || true
  echo "FAIL the miter did not build"
  exit 1
fi
echo "miter: $(head -1 miter.aig)"

# Search for a difference
# One frame is one step of the global clock, so a clk cycle takes two.
yosys-abc -c "read_aiger miter.aig; fold; strash; bmc3 -F $bound" > bmc.log 2>&1
if grep -q 'was asserted in frame' bmc.log; then
  echo "FAIL difference found: $(grep 'was asserted in frame' bmc.log)"
  exit 1
fi
echo "no difference in $bound frames"

# Prove it for every length
yosys-abc -c "read_aiger miter.aig; fold; strash; pdr -T $proof_seconds" > pdr.log 2>&1
if grep -q 'Property proved' pdr.log; then
  echo "PASS no difference at any depth"
  exit 0
fi
if grep -q 'was asserted in frame' pdr.log; then
  echo "FAIL difference found: $(grep 'was asserted in frame' pdr.log)"
  exit 1
fi
echo "FAIL undecided after $proof_seconds s: $(tail -1 pdr.log)"
exit 1
