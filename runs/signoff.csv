name,figure,value
plp_slice,bench_flush_cycles,1573
plp_slice,bench_flush_gap_cycles,0
plp_slice,bench_holdup_cycles,9
plp_slice,cell_area_um2,2796.34
plp_slice,core_area_um2,19634
plp_slice,die_area_um2,19939.7
plp_slice,excepted_endpoints,0
plp_slice,exceptions,2
plp_slice,hold_slack_ns,0.001021
plp_slice,period_ns,1.25
plp_slice,power_mw,42.1823
plp_slice,setup_slack_ns,0.074212
plp_slice,synth_cells,10021
plp_slice,timed_endpoints,21694
plp_slice,wire_length_um,293357
plp_slice_drill,bench_flush_cycles,1573
plp_slice_drill,bench_flush_gap_cycles,0
plp_slice_drill,bench_holdup_cycles,9
plp_slice_drill,cell_area_um2,2796.34
plp_slice_drill,core_area_um2,19634
plp_slice_drill,die_area_um2,19939.7
plp_slice_drill,excepted_endpoints,0
plp_slice_drill,exceptions,2
plp_slice_drill,hold_slack_ns,0.001021
plp_slice_drill,period_ns,1.25
plp_slice_drill,power_mw,42.1822
plp_slice_drill,setup_slack_ns,0.074028
plp_slice_drill,synth_cells,10021
plp_slice_drill,timed_endpoints,21694
plp_slice_drill,wire_length_um,293361
plp_top,bench_flush_cycles,1573
plp_top,bench_flush_gap_cycles,0
plp_top,bench_holdup_cycles,9
plp_top,cell_area_um2,3094.02
plp_top,core_area_um2,96643.5
plp_top,die_area_um2,97575.2
plp_top,excepted_endpoints,1108
plp_top,exceptions,8
plp_top,hold_slack_ns,0.004759
plp_top,max_delays_ns,1.25
plp_top,period_ns,1.25
plp_top,power_mw,184.968
plp_top,setup_slack_ns,0.036887
plp_top,synth_cells,13055
plp_top,timed_endpoints,18444
plp_top,wire_length_um,858632
plp_top_b,bench_flush_cycles,1573
plp_top_b,bench_flush_gap_cycles,0
plp_top_b,bench_holdup_cycles,9
plp_top_b,cell_area_um2,3094.02
plp_top_b,core_area_um2,96149.6
plp_top_b,die_area_um2,97077.2
plp_top_b,excepted_endpoints,1108
plp_top_b,exceptions,8
plp_top_b,hold_slack_ns,0.003789
plp_top_b,max_delays_ns,1.25
plp_top_b,period_ns,1.25
plp_top_b,power_mw,184.977
plp_top_b,setup_slack_ns,0.03583
plp_top_b,synth_cells,13055
plp_top_b,timed_endpoints,18444
plp_top_b,wire_length_um,859445
plp_top_drill,bench_flush_cycles,1573
plp_top_drill,bench_flush_gap_cycles,0
plp_top_drill,bench_holdup_cycles,9
plp_top_drill,cell_area_um2,3094.02
plp_top_drill,core_area_um2,96643.5
plp_top_drill,die_area_um2,97575.2
plp_top_drill,excepted_endpoints,1108
plp_top_drill,exceptions,8
plp_top_drill,hold_slack_ns,0.004759
plp_top_drill,max_delays_ns,1.25
plp_top_drill,period_ns,1.25
plp_top_drill,power_mw,184.968
plp_top_drill,setup_slack_ns,0.036747
plp_top_drill,synth_cells,13055
plp_top_drill,timed_endpoints,18444
plp_top_drill,wire_length_um,858644
