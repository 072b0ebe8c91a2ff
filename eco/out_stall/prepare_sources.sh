#!/usr/bin/env bash
# Patched copy of the released sources for the output-stall ECO
#
# Copies the RTL, the model, the bench, the case data, the interface
# description and both design descriptions into a folder under the build
# folder, applies the ECO's patches there and points the copied design
# descriptions at the copy. The released sources are read, never written.
# Files whose content is unchanged keep their dates, and the stamp changes
# only when the copy's content does, so a rerun rebuilds nothing.
set -euo pipefail
cd "$(dirname "$0")/../.."

src=${ECO_SRC:-build/out_stall/src}
patches=${ECO_PATCHES:-"eco/out_stall/rtl.patch eco/out_stall/model.patch eco/out_stall/cases.patch eco/out_stall/tb.patch eco/out_stall/doc.patch"}
new=$src.new
rm -rf "$new"
mkdir -p "$new/doc" "$new/tests"
cp -r rtl model tb "$new/"
cp -r tests/cases "$new/tests/"
cp doc/interface.rst "$new/doc/"
cp design.json design_4lane.json "$new/"
rm -rf "$new/model/__pycache__"

for patch in $patches; do
  if [ -e "$patch" ]; then
    patch -p1 -s --no-backup-if-mismatch -d "$new" < "$patch"
  fi
done

# Point the design descriptions at the copy
python3 - "$new" "$src" <<'PY'
import json, sys
new, src = sys.argv[1], sys.argv[2]
for name in ("design.json", "design_4lane.json"):
    path = f"{new}/{name}"
    design = json.load(open(path))
    design["files"] = [f"{src}/{f}" for f in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{src}/{f}" for f in bench["files"]]
    bench["data"] = [f"{src}/{f}" for f in bench["data"]]
    bench["plusargs"] += [f"+test={test} +cases={src}/tests/cases" for test in ("out_stall", "out_stall_resets")]
    design["model"] = f"{src}/{design['model']}"
    json.dump(design, open(path, "w"), indent=2)
    open(path, "a").write("\n")
PY

# Take the new copy's content into place
mkdir -p "$src"
rsync -rc --delete --exclude /.stamp "$new/" "$src/"
rm -rf "$new"
sum=$(cd "$src" && find . -type f ! -name .stamp | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d' ' -f1)
if [ ! -e "$src/.stamp" ] || [ "$(cat "$src/.stamp")" != "$sum" ]; then
  echo "$sum" > "$src/.stamp"
  echo "patched sources changed: $src"
fi
