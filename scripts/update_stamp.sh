#!/usr/bin/env bash
# Checksum stamp of a source file
set -euo pipefail

source=$1
stamp=$2
mkdir -p "$(dirname "$stamp")"

# checksum the source
sha256sum "$source" > "$stamp.$$"

# seed a new stamp
# A new stamp takes the date of its source, so that stages already built in
# this folder before they had stamps are judged by date once, not rebuilt.
if [ ! -e "$stamp" ]; then
  touch -r "$source" "$stamp.$$"
  mv "$stamp.$$" "$stamp"

# replace the stamp only when the checksum changed
elif cmp -s "$stamp.$$" "$stamp"; then
  rm "$stamp.$$"
else
  mv "$stamp.$$" "$stamp"
fi
