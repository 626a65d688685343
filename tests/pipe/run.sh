#!/bin/sh
# ============================================================================
# run.sh : lint, synthesize and simulate the tile pipe on its own
# ============================================================================
# Usage: tests/pipe/run.sh [lint|synth|timing|lane|sim] [seed ...], from the
# repository root.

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

  timing)
    # Logic-only estimate at SS on LVT cells: Kogge-Stone carries as in the
    # flow, fanout buffered, no wires, ideal clock. ABC is given a delay
    # target of ABC_TARGET_PS, below the period to leave room for wires.
    target=${ABC_TARGET_PS:-700}
    mkdir -p "$out/lib"
    for name in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
      [ -f "$out/lib/$name.lib" ] || zcat $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$name.lib.gz > "$out/lib/$name.lib"
    done
    cp $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$out/lib/SEQ_LVT_SS.lib"
    printf '%s\n' '&get -n' '&st' '&dch' '&nf {D}' '&st' '&syn2' '&if -g -K 6' '&synch2' '&nf {D}' '&put' \
      'buffer -c' 'topo' 'stime -c' 'upsize -c {D}' 'dnsize -c {D}' > "$out/speed.abc"
    libs=""
    for name in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
      libs="$libs -liberty $out/lib/$name.lib"
    done
    TMPDIR=/tmp yosys -q -l "$out/timing_synth.log" -p "
      read_liberty -lib $out/lib/SEQ_LVT_SS.lib
      read_slang $root/rtl/clock_gate.sv $(echo $pipe_rtl) --top tile_pipe
      synth -top tile_pipe -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
      dfflibmap -liberty $out/lib/SEQ_LVT_SS.lib
      abc -script $out/speed.abc -D $target $libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
      opt_clean
      autoname
      write_verilog -noattr $out/tile_pipe_mapped.v"
    platform=$FLOW_HOME/platforms/asap7
    cat > "$out/timing.tcl" <<TCL
foreach lib [glob $out/lib/*.lib] { read_liberty \$lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $out/tile_pipe_mapped.v
link_design tile_pipe
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty 27 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk \$inputs
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L \$inputs
set_load 4 [all_outputs]
set_max_fanout 16 [current_design]
initialize_floorplan -die_area {0 0 160 210} -core_area {2 2 158 208} -site asap7sc7p5t
repair_design -buffer_gain 4
report_wns
report_tns
report_checks -path_delay max -group_path_count 40000 -endpoint_path_count 1 -format end -digits 0
TCL
    openroad -no_splash -exit -threads 2 "$out/timing.tcl" 2>&1 | grep -v -E 'Warning|STA-1212' > "$out/timing.rpt"
    grep -E '^(wns|tns)' "$out/timing.rpt"
    # latest arrival at each register group
    awk '/_DFF/ { name = $1; sub(/_DFF.*/, "", name); sub(/\[[0-9]+\]/, "[i]", name); if (!(name in worst)) { worst[name] = $4; order[++count] = name } }
         END { for (i = 1; i <= count; i++) printf "  %-32s %5d ps\n", order[i], worst[order[i]] }' "$out/timing.rpt"
    ;;

  lane)
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fit_lane_tb -Mdir "$out/obj_lane" \
      $root/tests/pipe/fit_lane_tb.sv $root/rtl/fit_lane.sv > "$out/lane_build.log"
    "$out/obj_lane/Vfit_lane_tb" > "$out/lane.log" || true
    grep -E '^(matches|BENCH)' "$out/lane.log" | tail -n 2
    grep -q '^BENCH PASS' "$out/lane.log"
    ;;

  # The unit benches use the behavioural clock gate of tests/pipe, since the
  # wrapper in rtl holds a kit cell that Verilator has no model of.
  sim)
    verilator --binary --timing -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tile_pipe_tb -Mdir "$out/obj" \
      $root/tests/pipe/tile_pipe_tb.sv $root/tests/pipe/clock_gate.sv $pipe_rtl > "$out/sim_build.log"
    status=0
    for seed in ${*:-1 2 3}; do
      "$out/obj/Vtile_pipe_tb" +seed=$seed > "$out/sim_$seed.log" || true
      grep -E '^(rules|same-address|B anchor)' "$out/sim_$seed.log"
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
