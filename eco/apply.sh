#!/usr/bin/env bash
# Patched copy of the design for an ECO
set -euo pipefail
cd "$(dirname "$0")/.."

name=$1
out=${2:-build/eco/$name/src}
patches=(eco/$name/*.patch)

# Copy the frozen sources
echo "eco: copying rtl, model, tb, tests and sim to $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb tests sim "$out/"

# Apply the patches in name order
for patch in "${patches[@]}"; do
  echo "eco: applying $patch"
  patch -p1 --no-backup-if-mismatch --quiet -d "$out" < "$patch"
done

# Write the cases of the patched model
echo "eco: writing the cases of the patched model"
(cd "$out" && ${PYTHON:-/usr/bin/python3} model/make_cases.py --out tests/cases > /dev/null)
echo "eco: $out ready"
