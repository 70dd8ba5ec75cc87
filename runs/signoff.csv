name,figure,value
amagasaki_scr,bench_candidate_cycles,1867
amagasaki_scr,cell_area_um2,10400.2
amagasaki_scr,core_area_um2,45416.8
amagasaki_scr,die_area_um2,45416.8
amagasaki_scr,excepted_endpoints,12
amagasaki_scr,exceptions,9
amagasaki_scr,hold_slack_ns,0.01739
amagasaki_scr,max_delays_ns,1.05007
amagasaki_scr,period_ns,1.05007
amagasaki_scr,power_mw,105.364
amagasaki_scr,setup_slack_ns,0.015553
amagasaki_scr,synth_cells,63816
amagasaki_scr,timed_endpoints,56944
amagasaki_scr,wire_length_um,761962
amagasaki_scr-a1,bench_candidate_cycles,1867
amagasaki_scr-a1,cell_area_um2,10400.2
amagasaki_scr-a1,core_area_um2,45416.8
amagasaki_scr-a1,die_area_um2,45416.8
amagasaki_scr-a1,excepted_endpoints,12
amagasaki_scr-a1,exceptions,9
amagasaki_scr-a1,hold_slack_ns,0.01739
amagasaki_scr-a1,max_delays_ns,1.05007
amagasaki_scr-a1,period_ns,1.05007
amagasaki_scr-a1,power_mw,105.364
amagasaki_scr-a1,setup_slack_ns,0.015553
amagasaki_scr-a1,synth_cells,63967
amagasaki_scr-a1,timed_endpoints,56948
amagasaki_scr-a1,wire_length_um,762302
amagasaki_scr-b0,bench_candidate_cycles,1867
amagasaki_scr-b0,cell_area_um2,10239.7
amagasaki_scr-b0,core_area_um2,45416.8
amagasaki_scr-b0,die_area_um2,45416.8
amagasaki_scr-b0,excepted_endpoints,12
amagasaki_scr-b0,exceptions,9
amagasaki_scr-b0,hold_slack_ns,0.00618
amagasaki_scr-b0,max_delays_ns,1.05007
amagasaki_scr-b0,period_ns,1.05007
amagasaki_scr-b0,power_mw,105.693
amagasaki_scr-b0,setup_slack_ns,0.026212
amagasaki_scr-b0,synth_cells,63967
amagasaki_scr-b0,timed_endpoints,56948
amagasaki_scr-b0,wire_length_um,782548
amagasaki_scr-b0-eco,bench_candidate_cycles,1867
amagasaki_scr-b0-eco,cell_area_um2,10240.4
amagasaki_scr-b0-eco,core_area_um2,45416.8
amagasaki_scr-b0-eco,die_area_um2,45416.8
amagasaki_scr-b0-eco,excepted_endpoints,12
amagasaki_scr-b0-eco,exceptions,9
amagasaki_scr-b0-eco,hold_slack_ns,0.010067
amagasaki_scr-b0-eco,max_delays_ns,1.01725
amagasaki_scr-b0-eco,period_ns,1.01725
amagasaki_scr-b0-eco,power_mw,108.221
amagasaki_scr-b0-eco,setup_slack_ns,0.013766
amagasaki_scr-b0-eco,synth_cells,63967
amagasaki_scr-b0-eco,timed_endpoints,56948
amagasaki_scr-b0-eco,wire_length_um,782582
amagasaki_scr-c0,bench_candidate_cycles,1867
amagasaki_scr-c0,cell_area_um2,10091
amagasaki_scr-c0,core_area_um2,34518
amagasaki_scr-c0,die_area_um2,34518
amagasaki_scr-c0,excepted_endpoints,12
amagasaki_scr-c0,exceptions,9
amagasaki_scr-c0,hold_slack_ns,0.009451
amagasaki_scr-c0,max_delays_ns,1.01725
amagasaki_scr-c0,period_ns,1.01725
amagasaki_scr-c0,power_mw,107.259
amagasaki_scr-c0,setup_slack_ns,0.026755
amagasaki_scr-c0,synth_cells,63349
amagasaki_scr-c0,timed_endpoints,56948
amagasaki_scr-c0,wire_length_um,657404
amagasaki_scr-d0,bench_candidate_cycles,1867
amagasaki_scr-d0,cell_area_um2,10050.1
amagasaki_scr-d0,core_area_um2,34518
amagasaki_scr-d0,die_area_um2,34518
amagasaki_scr-d0,excepted_endpoints,12
amagasaki_scr-d0,exceptions,9
amagasaki_scr-d0,hold_slack_ns,0.009075
amagasaki_scr-d0,max_delays_ns,1.01725
amagasaki_scr-d0,period_ns,1.01725
amagasaki_scr-d0,power_mw,45.5557
amagasaki_scr-d0,setup_slack_ns,0.023765
amagasaki_scr-d0,synth_cells,63709
amagasaki_scr-d0,timed_endpoints,57000
amagasaki_scr-d0,wire_length_um,641690
amagasaki_scr-eco,bench_candidate_cycles,1867
amagasaki_scr-eco,cell_area_um2,10399.5
amagasaki_scr-eco,core_area_um2,45416.8
amagasaki_scr-eco,die_area_um2,45416.8
amagasaki_scr-eco,excepted_endpoints,12
amagasaki_scr-eco,exceptions,9
amagasaki_scr-eco,hold_slack_ns,0.01493
amagasaki_scr-eco,max_delays_ns,1.01725
amagasaki_scr-eco,period_ns,1.01725
amagasaki_scr-eco,power_mw,107.887
amagasaki_scr-eco,setup_slack_ns,0.011528
amagasaki_scr-eco,synth_cells,63816
amagasaki_scr-eco,timed_endpoints,56944
amagasaki_scr-eco,wire_length_um,761872
