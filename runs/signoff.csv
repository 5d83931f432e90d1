name,figure,value
rangiora_rtx,bench_ack_interval_cycles,2
rangiora_rtx,bench_ack_to_fetch_cycles,9
rangiora_rtx,cell_area_um2,15886
rangiora_rtx,core_area_um2,77128
rangiora_rtx,die_area_um2,79552
rangiora_rtx,excepted_endpoints,704
rangiora_rtx,exceptions,12
rangiora_rtx,hold_slack_ns,0.009151
rangiora_rtx,max_delays_ns,1
rangiora_rtx,period_ns,1
rangiora_rtx,power_mw,86.2506
rangiora_rtx,setup_slack_ns,0.0317
rangiora_rtx,synth_cells,72332
rangiora_rtx,timed_endpoints,86618
rangiora_rtx,wire_length_um,723781
rangiora_rtx_compact,bench_ack_interval_cycles,2
rangiora_rtx_compact,bench_ack_to_fetch_cycles,9
rangiora_rtx_compact,cell_area_um2,16387
rangiora_rtx_compact,core_area_um2,66325.4
rangiora_rtx_compact,die_area_um2,68586.1
rangiora_rtx_compact,excepted_endpoints,708
rangiora_rtx_compact,exceptions,12
rangiora_rtx_compact,hold_slack_ns,0.009183
rangiora_rtx_compact,max_delays_ns,1
rangiora_rtx_compact,period_ns,1
rangiora_rtx_compact,power_mw,86.7858
rangiora_rtx_compact,setup_slack_ns,0.045481
rangiora_rtx_compact,synth_cells,72233
rangiora_rtx_compact,timed_endpoints,86966
rangiora_rtx_compact,wire_length_um,860287
rangiora_rtx_eco1,bench_ack_interval_cycles,2
rangiora_rtx_eco1,bench_ack_to_fetch_cycles,9
rangiora_rtx_eco1,cell_area_um2,15911.3
rangiora_rtx_eco1,core_area_um2,77128
rangiora_rtx_eco1,die_area_um2,79552
rangiora_rtx_eco1,excepted_endpoints,704
rangiora_rtx_eco1,exceptions,12
rangiora_rtx_eco1,hold_slack_ns,0.009151
rangiora_rtx_eco1,max_delays_ns,1
rangiora_rtx_eco1,period_ns,1
rangiora_rtx_eco1,power_mw,86.3803
rangiora_rtx_eco1,setup_slack_ns,0.034278
rangiora_rtx_eco1,synth_cells,72136
rangiora_rtx_eco1,timed_endpoints,86750
rangiora_rtx_eco1,wire_length_um,729381
rangiora_rtx_eco2,bench_ack_interval_cycles,2
rangiora_rtx_eco2,bench_ack_to_fetch_cycles,9
rangiora_rtx_eco2,cell_area_um2,16054
rangiora_rtx_eco2,core_area_um2,77128
rangiora_rtx_eco2,die_area_um2,79552
rangiora_rtx_eco2,excepted_endpoints,708
rangiora_rtx_eco2,exceptions,12
rangiora_rtx_eco2,hold_slack_ns,0.008533
rangiora_rtx_eco2,max_delays_ns,1
rangiora_rtx_eco2,period_ns,1
rangiora_rtx_eco2,power_mw,86.4331
rangiora_rtx_eco2,setup_slack_ns,0.033259
rangiora_rtx_eco2,synth_cells,72233
rangiora_rtx_eco2,timed_endpoints,86936
rangiora_rtx_eco2,wire_length_um,731393
rangiora_rtx_eco3,bench_ack_interval_cycles,2
rangiora_rtx_eco3,bench_ack_to_fetch_cycles,9
rangiora_rtx_eco3,cell_area_um2,17203.3
rangiora_rtx_eco3,core_area_um2,66325.4
rangiora_rtx_eco3,die_area_um2,68586.1
rangiora_rtx_eco3,excepted_endpoints,710
rangiora_rtx_eco3,exceptions,12
rangiora_rtx_eco3,hold_slack_ns,0.008973
rangiora_rtx_eco3,max_delays_ns,1
rangiora_rtx_eco3,period_ns,1
rangiora_rtx_eco3,power_mw,86.6385
rangiora_rtx_eco3,setup_slack_ns,0.025907
rangiora_rtx_eco3,synth_cells,73988
rangiora_rtx_eco3,timed_endpoints,91467
rangiora_rtx_eco3,wire_length_um,934267
rangiora_rtx_fast,bench_ack_interval_cycles,2
rangiora_rtx_fast,bench_ack_to_fetch_cycles,9
rangiora_rtx_fast,cell_area_um2,15458.2
rangiora_rtx_fast,core_area_um2,77128
rangiora_rtx_fast,die_area_um2,79552
rangiora_rtx_fast,excepted_endpoints,708
rangiora_rtx_fast,exceptions,12
rangiora_rtx_fast,hold_slack_ns,0.000748
rangiora_rtx_fast,max_delays_ns,0.888
rangiora_rtx_fast,period_ns,0.888
rangiora_rtx_fast,power_mw,93.4221
rangiora_rtx_fast,setup_slack_ns,0.016694
rangiora_rtx_fast,synth_cells,72086
rangiora_rtx_fast,timed_endpoints,86934
rangiora_rtx_fast,wire_length_um,723763
rangiora_rtx_spares,bench_ack_interval_cycles,2
rangiora_rtx_spares,bench_ack_to_fetch_cycles,9
rangiora_rtx_spares,cell_area_um2,16054
rangiora_rtx_spares,core_area_um2,77128
rangiora_rtx_spares,die_area_um2,79552
rangiora_rtx_spares,excepted_endpoints,704
rangiora_rtx_spares,exceptions,12
rangiora_rtx_spares,hold_slack_ns,0.008533
rangiora_rtx_spares,max_delays_ns,1
rangiora_rtx_spares,period_ns,1
rangiora_rtx_spares,power_mw,86.4322
rangiora_rtx_spares,setup_slack_ns,0.032708
rangiora_rtx_spares,synth_cells,72136
rangiora_rtx_spares,timed_endpoints,86930
rangiora_rtx_spares,wire_length_um,731076
