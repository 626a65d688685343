#!/bin/sh
# ============================================================================
# prove.sh : proofs of the statistics counters and their read path
# ============================================================================
#
# Usage: tests/statistics/prove.sh [copy], from any folder. The copy is a
# source folder with rtl/ (default the checkout itself).

set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
COPY=${1:-$ROOT}
OUT=${OUT:-$ROOT/build/prove}

rm -rf "$OUT"
mkdir -p "$OUT"
cp "$COPY/rtl/statistics.sv" "$COPY/rtl/register_file.sv" "$OUT/"
cp "$ROOT/tests/statistics/statistics_check.sv" "$ROOT/tests/statistics/register_read_check.sv" "$ROOT/tests/statistics/clock_gate_pass.sv" \
  "$ROOT/tests/statistics/statistics.sby" "$OUT/"
cd "$OUT"
status=0
sby -f statistics.sby > sby.log 2>&1 || status=$?
grep -E "Assert failed|summary|DONE|ERROR" sby.log || true
exit $status
