#!/bin/sh
# Runs every proof of this folder from the project's root, each task in its own folder under the
# given one. A flawed task drops one condition that its property needs and passes only when the
# proof fails.
set -e
out=${1:-build/proofs}
mkdir -p "$out"
for sby in tests/proofs/*.sby; do
  name=$(basename "$sby" .sby)
  sby -f -j 4 --prefix "$out/$name" "$sby"
done
