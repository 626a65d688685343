#!/bin/sh
# ============================================================================
# scan_shift.sh : scan shift simulation of the netlist
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
db=${OWN_DB:-$root/build/flow/final.odb}
netlist=${OWN_NETLIST:-}
chains=${OWN_CHAINS:-$root/build/flow/scan_chains.txt}
out=${OWN_OUT:-$root/build/own/scan}
mkdir -p "$out"
rm -f "$out/scan.log"

# Netlist, chain table and cells without logic from the database
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
  echo "scan shift: no netlist $netlist"
  exit 1
fi
if ! OWN_DB=$db OWN_CHAINS=$chains OWN_OUT=$out OWN_NETLIST=$netlist \
     openroad -exit -no_init -no_splash -threads 1 "$root/scripts/scan_prepare.tcl" > "$out/prepare.log" 2>&1; then
  tail -n 5 "$out/prepare.log"
  echo "scan shift: chain table not written"
  exit 1
fi
grep -E '^  +[0-9]+ +scan_in.* (no path|lists)' "$out/prepare.log" || true
[ -n "$netlist" ] || netlist=$out/menkar_zc.v

# Cell models
OWN_OUT=$out TMPDIR=/tmp yosys -q -l "$out/models.log" -c "$root/scripts/cell_models.tcl"

# Simulation
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$out/cells.v" "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram_256x128.sv" \
  "$netlist" "$root/scripts/scan_shift_tb.sv" > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  echo "scan shift: netlist does not compile"
  exit 1
}
vvp -n "$out/scan_shift.vvp" +chains="$out/chains.hex" > "$out/scan.log" 2>&1 || true
cat "$out/scan.log"
grep -q '^SCAN PASS' "$out/scan.log"
