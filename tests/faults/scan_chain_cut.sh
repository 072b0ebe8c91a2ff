#!/usr/bin/env bash
# deliberate test bug: one scan chain cut in a copy of a netlist
#
# Ties the scan input of one flop low, so the chain that holds it is broken
# there and scripts/scan_shift_sim.sh must fail on the copy. Never apply it
# to a flow stage of a real build: give it a netlist that
# scripts/scan_shift_sim.sh wrote and a path for the copy. A database
# (.odb) on either side is written out to a netlist or linked back from one,
# so that sign-off can cut the final database in its own copy of the project.
set -euo pipefail

source=$(realpath -m "$1")
copy=$(realpath -m "$2")
flop=${3:-u_pack.out_valid_reg}
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write the netlist of a database
netlist=$source
if [[ "$source" == *.odb ]]; then
  netlist=$work/source.v
  echo "cut: writing the netlist of $source"
  printf 'read_db %s\nwrite_verilog %s\n' "$source" "$netlist" > "$work/export.tcl"
  openroad -no_splash -no_init -exit -threads 1 "$work/export.tcl" > "$work/export.log" 2>&1 \
    || { tail -5 "$work/export.log"; exit 1; }
fi

# Tie the scan input low
cut=$copy
if [[ "$copy" == *.odb ]]; then
  cut=$work/cut.v
fi
awk -v name="\\$flop " '
  index($0, name) { inside = 1 }
  inside && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { cut++ }
  inside && /;/ { inside = 0 }
  { print }
  END { if (cut != 1) { print "cut: " cut + 0 " scan inputs of " name "changed" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$cut"
echo "cut: scan input of $flop tied low in $cut"

# Link the cut netlist into a database
# Only the connections are kept, which is all that the scan shift
# simulation reads. The placement and the routing are lost.
if [[ "$copy" == *.odb ]]; then
  printf 'source flow/open.tcl\nread_physical_views\nread_verilog %s\nlink_design $design\nwrite_db %s\n' \
    "$cut" "$copy" > "$work/link.tcl"
  OUT=$(dirname "$copy") openroad -no_splash -no_init -exit -threads 1 "$work/link.tcl" > "$work/link.log" 2>&1 \
    || { tail -5 "$work/link.log"; exit 1; }
  echo "cut: linked the cut netlist into $copy"
fi
