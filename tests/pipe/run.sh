#!/bin/sh
# ============================================================================
# run.sh : lint, synthesize and simulate the tile pipe on its own
# ============================================================================
# Usage: tests/pipe/run.sh [lint|synth|sim] [seed ...], from the repository root.

set -e

root=$(pwd)
out=$root/build/pipe
mkdir -p "$out"

pipe_rtl="$root/rtl/plane_terms.sv $root/rtl/decode_lane.sv $root/rtl/fit_lane.sv
          $root/rtl/plane_derive.sv $root/rtl/fit_decide.sv $root/rtl/tile_pipe.sv"

step=${1:-sim}
[ $# -gt 0 ] && shift

case $step in
  lint)
    verilator --lint-only -Wall --top-module tile_pipe $root/tests/pipe/clock_gate.sv $pipe_rtl
    ;;

  synth)
    # The clock gate wrapper holds an ASAP7 ICG, read here as a black box.
    liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "
      read_liberty -lib $liberty
      read_slang $root/rtl/clock_gate.sv $(echo $pipe_rtl) --top tile_pipe
      synth -top tile_pipe
      tee -o $out/synth_stat.txt stat"
    grep -E '^ +[0-9]+ cells$' "$out/synth_stat.txt"
    ;;

  sim)
    verilator --binary --timing -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tile_pipe_tb -Mdir "$out/obj" \
      $root/tests/pipe/tile_pipe_tb.sv $root/tests/pipe/clock_gate.sv $pipe_rtl > "$out/sim_build.log"
    status=0
    for seed in ${*:-1 2 3}; do
      "$out/obj/Vtile_pipe_tb" +seed=$seed > "$out/sim_$seed.log" || true
      tail -n 4 "$out/sim_$seed.log" | head -n 3
      grep -q '^BENCH PASS' "$out/sim_$seed.log" || status=1
      echo "seed $seed: $(grep -E '^BENCH (PASS|FAIL)' "$out/sim_$seed.log" | tail -n 1)"
    done
    exit $status
    ;;

  *)
    echo "unknown step $step" >&2
    exit 2
    ;;
esac
