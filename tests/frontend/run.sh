#!/bin/sh
# ============================================================================
# run.sh : build and run the front-end bench with Verilator
# ============================================================================
#
# Usage: tests/frontend/run.sh [seed]
# CELL_MODELS names a behavioural model of ICGx1_ASAP7_75t_L, which the kit
# does not ship. PIPE replaces rtl/tile_pipe.sv when set.

set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/frontend/bench
CELL_MODELS=${CELL_MODELS:-$ROOT/build/frontend/ICGx1_ASAP7_75t_L.sv}
SEED=${1:-1}

RTL=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$ROOT")
if [ -n "$PIPE" ]; then
  RTL=$(echo "$RTL" | tr ' ' '\n' | grep -v '/rtl/tile_pipe.sv$' | tr '\n' ' ')
  RTL="$PIPE $RTL"
fi

mkdir -p "$OUT"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module frontend_tb --Mdir "$OUT" -o frontend_tb \
  "$CELL_MODELS" "$ROOT/tb/models/fakeram_256x64.sv" "$ROOT/tb/models/fakeram_256x128.sv" \
  $RTL "$ROOT/tests/frontend/frontend_tb.sv" > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/frontend_tb" +verilator+seed+"$SEED" | tee "$OUT/run_$SEED.log"
grep -q "^BENCH PASS" "$OUT/run_$SEED.log"
