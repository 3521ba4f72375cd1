#!/bin/bash
# ECO 1 test vectors as a patch
# Usage: eco/vectors_patch.sh [SCRATCH]. SCRATCH is emptied and defaults to a temporary folder.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
if [ $# -gt 0 ]; then
  scratch=$1
  rm -rf "$scratch"
  mkdir -p "$scratch"
else
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT
fi

# Copy the released generator and vectors, then apply the RTL and model patches
echo "vectors_patch: copying the release into $scratch"
mkdir -p "$scratch/src" "$scratch/cases"
cp --parents rtl/*.sv model/bbm_model.py model/make_cases.py tests/test_model.py "$scratch/src"
cp --parents tests/cases/*.hex tests/cases/*.txt tests/cases/*.md "$scratch/src"
for patch in eco/rtl.patch eco/model.patch; do
  echo "vectors_patch: applying $patch"
  patch -d "$scratch/src" -p1 --forward --no-backup-if-mismatch -s < "$patch"
done

# Generate every case with the patched generator
python3 "$scratch/src/model/make_cases.py" --out "$scratch/cases"

# Diff each file against the release; new files are diffed against an empty one
out=eco/vectors.patch
: > "$out.new"
names=$( (cd tests/cases && ls -1 *.hex *.txt *.md; cd "$scratch/cases" && ls -1) | LC_ALL=C sort -u)
for name in $names; do
  path=tests/cases/$name
  status=0
  diff -u -N --label "a/$path" --label "b/$path" "$path" "$scratch/cases/$name" >> "$out.new" || status=$?
  if [ "$status" -gt 1 ]; then
    echo "vectors_patch: diff failed on $name" >&2
    exit 1
  fi
done
mv "$out.new" "$out"
echo "vectors_patch: wrote $out, $(grep -c '^+++ ' "$out") files changed"
