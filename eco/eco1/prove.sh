#!/bin/sh
# ============================================================================
# prove.sh : proofs of the ECO 1 counters and their read path
# ============================================================================
#
# Usage: eco/eco1/prove.sh [copy], from any folder. The copy is a patched
# source folder (default build/eco1/src, made by make eco1-src).

set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
COPY=${1:-$ROOT/build/eco1/src}
OUT=${OUT:-$COPY/../prove}

rm -rf "$OUT"
mkdir -p "$OUT"
cp "$COPY/rtl/statistics.sv" "$COPY/rtl/register_file.sv" "$OUT/"
cp "$ROOT/eco/eco1/statistics_check.sv" "$ROOT/eco/eco1/register_read_check.sv" "$ROOT/eco/eco1/statistics.sby" "$OUT/"
cd "$OUT"
status=0
sby -f statistics.sby > sby.log 2>&1 || status=$?
grep -E "Assert failed|summary|DONE|ERROR" sby.log || true
exit $status
