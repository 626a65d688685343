#!/bin/sh
# ============================================================================
# run_bad.sh : a directed bench on patched RTL
# ============================================================================
#
# Usage: tests/register_port/run_bad.sh [BENCH], from any folder, where
# BENCH is a folder of tests/ with a run.sh and a bad/ folder (register_port
# when not given). Each patch under tests/BENCH/bad/ breaks the design in one
# way, which the bench must report with the line its "Expect:" line names.

set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BENCH=${1:-register_port}
OUT=${OUT:-$ROOT/build/${BENCH}_bad}

missed=""
for patch_file in "$ROOT"/tests/"$BENCH"/bad/*.patch; do
  name=$(basename "$patch_file" .patch)
  copy=$OUT/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$ROOT/design.json" "$ROOT/rtl" "$ROOT/tb" "$ROOT/tests" "$copy/"
  patch -s -d "$copy" -p1 < "$patch_file"
  expect=$(sed -n 's/^Expect: //p' "$patch_file")
  OUT=$copy/obj sh "$copy/tests/$BENCH/run.sh" > "$copy/run.log" 2>&1 || true
  if grep -q "^$expect" "$copy/run.log"; then
    echo "$name: caught ($(grep -m 1 "^$expect" "$copy/run.log"))"
  else
    echo "$name: NOT CAUGHT"
    missed="$missed $name"
  fi
done

if [ -n "$missed" ]; then
  echo "$BENCH bad: missed:$missed"
  exit 1
fi
echo "$BENCH bad: every patch caught"
