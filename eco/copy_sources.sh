#!/usr/bin/env bash
set -euo pipefail

rm -rf "$ECO_SRC"
mkdir -p "$ECO_SRC"
cp --parents $ECO_COPIED "$ECO_SRC"

# PATCHES
# Applied in name order with no fuzz, so that a patch which no longer fits
# the frozen sources stops the copy instead of landing a few lines off.
for patch in $ECO_PATCHES; do
  echo "applying $patch"
  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$ECO_SRC" -i "$patch"
done

# MANIFEST
( cd "$ECO_SRC" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum ) > "$ECO_SRC/SHA256SUMS.tmp"
mv "$ECO_SRC/SHA256SUMS.tmp" "$ECO_SRC/SHA256SUMS"
