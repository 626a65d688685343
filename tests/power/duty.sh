#!/bin/sh
# ============================================================================
# duty.sh : enable duty of the clock gates on the workload run
# ============================================================================
#
# Usage: tests/power/duty.sh [plusargs], from any folder (default
# +test=workload).

set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/duty}

# The behavioural clock gate stands in for the kit's ICG cell
RTL=$(cd "$ROOT" && python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/clock_gate.sv"))')

mkdir -p "$OUT"
cd "$ROOT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module duty_top --Mdir "$OUT" -o duty \
  tests/pipe/clock_gate.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  $RTL tb/menkar_zc_ref.sv tb/menkar_zc_tb.sv tests/power/duty_top.sv > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
if [ $# -eq 0 ]; then
  set -- +test=workload
fi
"$OUT/duty" "$@" +period_ns=0.909 > "$OUT/run.log"
grep -q "^BENCH PASS" "$OUT/run.log" || { grep "^BENCH" "$OUT/run.log" | tail -3; exit 1; }
grep "^DUTY" "$OUT/run.log"
