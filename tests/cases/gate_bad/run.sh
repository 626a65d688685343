#!/bin/sh
# ============================================================================
# run.sh : gate checks on patched copies of the RTL
# ============================================================================
#
# Usage: tests/cases/gate_bad/run.sh [name ...], from any folder. Each patch
# names its testbench runs on a "Run:" line (plusargs separated by
# semicolons) and the failure that the gate check must report on an
# "Expect:" line (an extended regular expression).

set -eu
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
CASES=$ROOT/tests/cases/gate_bad
OUT=${OUT:-$ROOT/build/gate_bad}

if [ $# -eq 0 ]; then
  set -- $(cd "$CASES" && ls *.patch | sed 's/\.patch$//')
fi

missed=""
for name in "$@"; do
  copy=$OUT/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$ROOT/design.json" "$ROOT/rtl" "$ROOT/tb" "$copy/"
  patch -s -d "$copy" -p1 < "$CASES/$name.patch"
  expect=$(sed -n 's/^Expect: //p' "$CASES/$name.patch")
  runs=$(sed -n 's/^Run: //p' "$CASES/$name.patch")
  RUNS=$runs OUT=$copy/obj "$ROOT/tests/power/gate_check.sh" "$copy" > "$copy/check.log" 2>&1 || true
  lines=$(grep -hE "^GATE FAIL [0-9]+: .*($expect)" "$copy"/obj/run_*.log || true)
  if [ -n "$lines" ]; then
    echo "$name: caught"
    echo "$lines" | head -n 2
  else
    echo "$name: NOT CAUGHT"
    tail -n 5 "$copy/check.log"
    missed="$missed $name"
  fi
done

if [ -n "$missed" ]; then
  echo "gate bad: missed:$missed"
  exit 1
fi
echo "gate bad: every patch caught"
