#!/bin/sh
# ============================================================================
# reset_xprop.sh : four-state simulation of the RTL through both resets
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=${OWN_RTL_ROOT:-$root}
out=${OWN_OUT:-$root/build/own/xprop}
mkdir -p "$out"
rm -f "$out"/run_*.log

files=$(cd "$rtl_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $files; do
  sources="$sources $rtl_root/$file"
done

# Clock gate model
OWN_OUT=$out TMPDIR=/tmp yosys -q -l "$out/models.log" -c "$root/scripts/cell_models.tcl"

iverilog -g2012 -o "$out/reset_xprop.vvp" -s reset_xprop_tb \
  "$out/cells.v" "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram_256x128.sv" \
  $sources "$root/scripts/reset_xprop_tb.sv" > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  echo "reset xprop: RTL and bench do not compile"
  exit 1
}

status=0
for run in "x 1" "random 1" "random 2"; do
  set -- $run
  vvp -n "$out/reset_xprop.vvp" +inputs=$1 +seed=$2 > "$out/run_$1_$2.log" 2>&1 || true
  cat "$out/run_$1_$2.log"
  grep -q '^XPROP PASS' "$out/run_$1_$2.log" || status=1
done
exit $status
