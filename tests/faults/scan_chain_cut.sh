#!/usr/bin/env bash
# deliberate test bug: one scan chain cut in a copy of a netlist
#
# Ties the scan input of one flop low, so the chain that holds it is broken
# there and scripts/scan_shift_sim.sh must fail on the copy. Never apply it
# to a flow stage: give it a netlist that scripts/scan_shift_sim.sh wrote
# and a path for the copy.
set -euo pipefail

source=$1
copy=$2
flop=${3:-u_pack.out_valid_reg}

awk -v name="\\$flop " '
  index($0, name) { inside = 1 }
  inside && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { cut++ }
  inside && /;/ { inside = 0 }
  { print }
  END { if (cut != 1) { print "cut: " cut + 0 " scan inputs of " name "changed" > "/dev/stderr"; exit 1 } }
' "$source" > "$copy"
echo "cut: scan input of $flop tied low in $copy"
