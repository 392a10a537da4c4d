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
plp_top,bench_flush_cycles,1573
plp_top,bench_flush_gap_cycles,0
plp_top,bench_holdup_cycles,9
plp_top,cell_area_um2,3094.02
plp_top,core_area_um2,96643.5
plp_top,die_area_um2,97575.2
plp_top,excepted_endpoints,1112
plp_top,exceptions,8
plp_top,hold_slack_ns,0.004883
plp_top,max_delays_ns,1.25
plp_top,period_ns,1.25
plp_top,power_mw,184.969
plp_top,setup_slack_ns,0.037097
plp_top,synth_cells,13492
plp_top,timed_endpoints,18448
plp_top,wire_length_um,858723
plp_top_b,bench_flush_cycles,1573
plp_top_b,bench_flush_gap_cycles,0
plp_top_b,bench_holdup_cycles,9
plp_top_b,cell_area_um2,3094.02
plp_top_b,core_area_um2,96149.6
plp_top_b,die_area_um2,97077.2
plp_top_b,excepted_endpoints,1112
plp_top_b,exceptions,8
plp_top_b,hold_slack_ns,0.003806
plp_top_b,max_delays_ns,1.25
plp_top_b,period_ns,1.25
plp_top_b,power_mw,184.979
plp_top_b,setup_slack_ns,0.036639
plp_top_b,synth_cells,13492
plp_top_b,timed_endpoints,18448
plp_top_b,wire_length_um,859535
plp_top_b_metal,bench_flush_cycles,1573
plp_top_b_metal,bench_flush_gap_cycles,0
plp_top_b_metal,bench_holdup_cycles,9
plp_top_b_metal,cell_area_um2,3094.02
plp_top_b_metal,core_area_um2,96149.6
plp_top_b_metal,die_area_um2,97077.2
plp_top_b_metal,excepted_endpoints,1112
plp_top_b_metal,exceptions,8
plp_top_b_metal,hold_slack_ns,0.003806
plp_top_b_metal,max_delays_ns,1.25
plp_top_b_metal,period_ns,1.25
plp_top_b_metal,power_mw,184.979
plp_top_b_metal,setup_slack_ns,0.036639
plp_top_b_metal,synth_cells,13492
plp_top_b_metal,timed_endpoints,18448
plp_top_b_metal,wire_length_um,859535
