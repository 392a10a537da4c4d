name,figure,value
plp_slice,bench_flush_cycles,1573
plp_slice,bench_flush_gap_cycles,0
plp_slice,bench_holdup_cycles,9
plp_slice,cell_area_um2,2880.89
plp_slice,core_area_um2,19634
plp_slice,die_area_um2,19939.7
plp_slice,excepted_endpoints,0
plp_slice,exceptions,2
plp_slice,hold_slack_ns,0.002832
plp_slice,period_ns,1.25
plp_slice,power_mw,41.3741
plp_slice,setup_slack_ns,0.184047
plp_slice,synth_cells,10112
plp_slice,timed_endpoints,21694
plp_slice,wire_length_um,312359
plp_slice_900,bench_flush_cycles,1573
plp_slice_900,bench_flush_gap_cycles,0
plp_slice_900,bench_holdup_cycles,9
plp_slice_900,cell_area_um2,2880.89
plp_slice_900,core_area_um2,19634
plp_slice_900,die_area_um2,19939.7
plp_slice_900,excepted_endpoints,0
plp_slice_900,exceptions,2
plp_slice_900,hold_slack_ns,0.002832
plp_slice_900,period_ns,1.111
plp_slice_900,power_mw,46.3879
plp_slice_900,setup_slack_ns,0.045047
plp_slice_900,synth_cells,10112
plp_slice_900,timed_endpoints,21694
plp_slice_900,wire_length_um,312359
plp_top,bench_flush_cycles,1573
plp_top,bench_flush_gap_cycles,0
plp_top,bench_holdup_cycles,9
plp_top,cell_area_um2,3092.1
plp_top,core_area_um2,96643.5
plp_top,die_area_um2,97575.2
plp_top,excepted_endpoints,1112
plp_top,exceptions,8
plp_top,hold_slack_ns,0.005446
plp_top,max_delays_ns,1.25
plp_top,period_ns,1.25
plp_top,power_mw,181.593
plp_top,setup_slack_ns,0.162596
plp_top,synth_cells,13160
plp_top,timed_endpoints,18448
plp_top,wire_length_um,855285
plp_top_900,bench_flush_cycles,1573
plp_top_900,bench_flush_gap_cycles,0
plp_top_900,bench_holdup_cycles,9
plp_top_900,cell_area_um2,3092.1
plp_top_900,core_area_um2,96643.5
plp_top_900,die_area_um2,97575.2
plp_top_900,excepted_endpoints,1112
plp_top_900,exceptions,8
plp_top_900,hold_slack_ns,0.005446
plp_top_900,max_delays_ns,1.111
plp_top_900,period_ns,1.111
plp_top_900,power_mw,203.597
plp_top_900,setup_slack_ns,0.023595
plp_top_900,synth_cells,13160
plp_top_900,timed_endpoints,18448
plp_top_900,wire_length_um,855285
plp_top_b,bench_flush_cycles,1573
plp_top_b,bench_flush_gap_cycles,0
plp_top_b,bench_holdup_cycles,9
plp_top_b,cell_area_um2,3092.1
plp_top_b,core_area_um2,96149.6
plp_top_b,die_area_um2,97077.2
plp_top_b,excepted_endpoints,1112
plp_top_b,exceptions,8
plp_top_b,hold_slack_ns,0.005518
plp_top_b,max_delays_ns,1.25
plp_top_b,period_ns,1.25
plp_top_b,power_mw,181.601
plp_top_b,setup_slack_ns,0.164546
plp_top_b,synth_cells,13160
plp_top_b,timed_endpoints,18448
plp_top_b,wire_length_um,855859
plp_top_b_900,bench_flush_cycles,1573
plp_top_b_900,bench_flush_gap_cycles,0
plp_top_b_900,bench_holdup_cycles,9
plp_top_b_900,cell_area_um2,3092.1
plp_top_b_900,core_area_um2,96149.6
plp_top_b_900,die_area_um2,97077.2
plp_top_b_900,excepted_endpoints,1112
plp_top_b_900,exceptions,8
plp_top_b_900,hold_slack_ns,0.005518
plp_top_b_900,max_delays_ns,1.111
plp_top_b_900,period_ns,1.111
plp_top_b_900,power_mw,203.606
plp_top_b_900,setup_slack_ns,0.025546
plp_top_b_900,synth_cells,13160
plp_top_b_900,timed_endpoints,18448
plp_top_b_900,wire_length_um,855859
