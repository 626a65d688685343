#!/bin/sh
# ============================================================================
# bench.sh : build and run a directed bench of the whole block
# ============================================================================
#
# Usage: tests/bench.sh FOLDER TOP PASS, from any folder. Builds
# tests/FOLDER/TOP.sv with the RTL of design.json and the SRAM models,
# runs it, and passes only when a line of its output starts with PASS.

set -e
ROOT=$(cd "$(dirname "$0")/.." && pwd)
FOLDER=$1
TOP=$2
PASS=$3
OUT=${OUT:-$ROOT/build/$FOLDER}

# The behavioural clock gate stands in for the kit's ICG cell
RTL=$(cd "$ROOT" && python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/clock_gate.sv"))')

mkdir -p "$OUT"
cd "$ROOT"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module "$TOP" --Mdir "$OUT" -o "$TOP" \
  tests/pipe/clock_gate.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  $RTL "tests/$FOLDER/$TOP.sv" > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/$TOP" | tee "$OUT/run.log"
grep -q "^$PASS" "$OUT/run.log"
