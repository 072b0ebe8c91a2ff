#!/usr/bin/env bash
# Patched bench of the current RTL
#
# The released testbench in tb/ is locked. The cases of revision 0x02 go in
# beside it as a patch, which this script applies to a copy under the build
# folder. The copy keeps its date while its content is unchanged.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_SOURCES:-build/bench}
mkdir -p "$out"

# patch a copy of the locked bench
rm -rf "$out/new"
mkdir -p "$out/new/tb"
cp tb/sassuolo_sd_tb.sv "$out/new/tb/"
patch -p1 -s --no-backup-if-mismatch -d "$out/new" < tb/sassuolo_sd_tb.patch

# take the copy into place when it has changed
if ! cmp -s "$out/new/tb/sassuolo_sd_tb.sv" "$out/sassuolo_sd_tb.sv"; then
  mv "$out/new/tb/sassuolo_sd_tb.sv" "$out/sassuolo_sd_tb.sv"
  echo "patched bench changed: $out/sassuolo_sd_tb.sv"
fi
rm -rf "$out/new"
