#!/bin/sh
# ============================================================================
# run.sh : build and run the register-port bench: flushes against a
#          register-file reset, and the response valids while it is low
# ============================================================================

set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/register_port}

# The behavioural clock gate stands in for the kit's ICG cell
RTL=$(cd "$ROOT" && python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/clock_gate.sv"))')

mkdir -p "$OUT"
cd "$ROOT"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module flush_reset_tb --Mdir "$OUT" -o flush_reset_tb \
  tests/pipe/clock_gate.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  $RTL tests/register_port/flush_reset_tb.sv > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/flush_reset_tb" | tee "$OUT/run.log"
grep -q "^REGISTER PORT PASS" "$OUT/run.log"
