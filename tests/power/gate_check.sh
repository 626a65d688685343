#!/bin/sh
# ============================================================================
# gate_check.sh : clock and data gate checks on every testbench run
# ============================================================================
#
# Usage: tests/power/gate_check.sh [copy], from any folder. The copy is a
# source folder with design.json, rtl/ and tb/ (default the checkout). RUNS
# may name the runs, as plusargs separated by semicolons (default every run
# of the sign-off bench).

set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
COPY=${1:-$ROOT}
OUT=${OUT:-$ROOT/build/gate_check}

# The behavioural clock gate stands in for the kit's ICG cell
RTL=$(cd "$COPY" && python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/clock_gate.sv"))')

mkdir -p "$OUT"
cd "$COPY"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module gate_check_top --Mdir "$OUT" -o gate_check \
  "$ROOT/tests/pipe/clock_gate.sv" tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  $RTL tb/menkar_zc_ref.sv tb/menkar_zc_tb.sv "$ROOT/tests/power/gate_edge_check.sv" \
  "$ROOT/tests/power/gate_check_top.sv" > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

# Every run of the sign-off bench
status=0
if [ -n "${RUNS:-}" ]; then
  echo "$RUNS" | tr ';' '\n' > "$OUT/runs.txt"
else
  python3 -c 'import json; print("\n".join(run["plusargs"] if isinstance(run, dict) else run for run in json.load(open("design.json"))["bench"]["plusargs"]))' > "$OUT/runs.txt"
fi
index=0
while read -r arguments; do
  index=$((index + 1))
  (cd "$ROOT" && "$OUT/gate_check" $arguments +period_ns=0.909) > "$OUT/run_$index.log" 2>&1 || true
  bench=$(grep -h '^BENCH' "$OUT/run_$index.log" | tail -n 1)
  gate=$(grep -h '^GATE CHECK' "$OUT/run_$index.log" | tail -n 1)
  echo "$arguments: $bench; $gate"
  grep -h '^GATE FAIL' "$OUT/run_$index.log" | head -n 3
  case "$gate" in
    "GATE CHECK PASS"*) ;;
    *) status=1 ;;
  esac
done < "$OUT/runs.txt"
if [ $status -ne 0 ]; then
  echo "gate check: FAIL"
  exit 1
fi
echo "gate check: every run passed"
