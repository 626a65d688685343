name,figure,value
menkar_zc,bench_latency_max_cycles,13
menkar_zc,bench_tile_interval_cycles,2
menkar_zc,cell_area_um2,12989.5
menkar_zc,core_area_um2,35471.7
menkar_zc,die_area_um2,36564.5
menkar_zc,excepted_endpoints,0
menkar_zc,exceptions,4
menkar_zc,hold_slack_ns,0.004854
menkar_zc,logic_power_mw,23.7891
menkar_zc,period_ns,0.909
menkar_zc,power_mw,41.804
menkar_zc,setup_slack_ns,0.005477
menkar_zc,synth_cells,77219
menkar_zc,timed_endpoints,74004
menkar_zc,wire_length_um,818332
menkar_zc_eco1,bench_latency_max_cycles,13
menkar_zc_eco1,bench_tile_interval_cycles,2
menkar_zc_eco1,cell_area_um2,12903.8
menkar_zc_eco1,core_area_um2,35471.7
menkar_zc_eco1,die_area_um2,36564.5
menkar_zc_eco1,excepted_endpoints,0
menkar_zc_eco1,exceptions,4
menkar_zc_eco1,hold_slack_ns,0.004603
menkar_zc_eco1,period_ns,0.909
menkar_zc_eco1,power_mw,57.6476
menkar_zc_eco1,setup_slack_ns,0.01921
menkar_zc_eco1,synth_cells,76747
menkar_zc_eco1,timed_endpoints,73358
menkar_zc_eco1,wire_length_um,826629
