#!/bin/sh
# ============================================================================
# run_bad.sh : the flush and register-file reset bench on patched RTL
# ============================================================================
#
# Usage: tests/register_port/run_bad.sh, from any folder. Each patch under
# tests/register_port/bad/ breaks the design in one way, which the bench must
# report with the line its "Expect:" line names.

set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/register_port_bad}

missed=""
for patch_file in "$ROOT"/tests/register_port/bad/*.patch; do
  name=$(basename "$patch_file" .patch)
  copy=$OUT/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$ROOT/design.json" "$ROOT/rtl" "$ROOT/tb" "$ROOT/tests" "$copy/"
  patch -s -d "$copy" -p1 < "$patch_file"
  expect=$(sed -n 's/^Expect: //p' "$patch_file")
  OUT=$copy/obj sh "$copy/tests/register_port/run.sh" > "$copy/run.log" 2>&1 || true
  if grep -q "^$expect" "$copy/run.log"; then
    echo "$name: caught ($(grep -m 1 "^$expect" "$copy/run.log"))"
  else
    echo "$name: NOT CAUGHT"
    missed="$missed $name"
  fi
done

if [ -n "$missed" ]; then
  echo "register port bad: missed:$missed"
  exit 1
fi
echo "register port bad: every patch caught"
