name,figure,value
amagasaki_scr,bench_candidate_cycles,1867
amagasaki_scr,cell_area_um2,10061.3
amagasaki_scr,core_area_um2,45416.8
amagasaki_scr,die_area_um2,45416.8
amagasaki_scr,excepted_endpoints,8
amagasaki_scr,exceptions,7
amagasaki_scr,hold_slack_ns,0.017337
amagasaki_scr,max_delays_ns,1.05007
amagasaki_scr,period_ns,1.05007
amagasaki_scr,power_mw,105.055
amagasaki_scr,setup_slack_ns,0.021113
amagasaki_scr,synth_cells,63509
amagasaki_scr,timed_endpoints,55576
amagasaki_scr,wire_length_um,738747
amagasaki_scr-a1,bench_candidate_cycles,1867
amagasaki_scr-a1,cell_area_um2,10061.3
amagasaki_scr-a1,core_area_um2,45416.8
amagasaki_scr-a1,die_area_um2,45416.8
amagasaki_scr-a1,excepted_endpoints,8
amagasaki_scr-a1,exceptions,7
amagasaki_scr-a1,hold_slack_ns,0.017337
amagasaki_scr-a1,max_delays_ns,1.05007
amagasaki_scr-a1,period_ns,1.05007
amagasaki_scr-a1,power_mw,105.055
amagasaki_scr-a1,setup_slack_ns,0.021113
amagasaki_scr-a1,synth_cells,62723
amagasaki_scr-a1,timed_endpoints,55580
amagasaki_scr-a1,wire_length_um,738978
amagasaki_scr-b0,bench_candidate_cycles,1867
amagasaki_scr-b0,cell_area_um2,9942.58
amagasaki_scr-b0,core_area_um2,45416.8
amagasaki_scr-b0,die_area_um2,45416.8
amagasaki_scr-b0,excepted_endpoints,8
amagasaki_scr-b0,exceptions,7
amagasaki_scr-b0,hold_slack_ns,0.008879
amagasaki_scr-b0,max_delays_ns,1.05007
amagasaki_scr-b0,period_ns,1.05007
amagasaki_scr-b0,power_mw,104.963
amagasaki_scr-b0,setup_slack_ns,0.029682
amagasaki_scr-b0,synth_cells,62723
amagasaki_scr-b0,timed_endpoints,55580
amagasaki_scr-b0,wire_length_um,710905
amagasaki_scr-b0-eco,bench_candidate_cycles,1867
amagasaki_scr-b0-eco,cell_area_um2,9943.31
amagasaki_scr-b0-eco,core_area_um2,45416.8
amagasaki_scr-b0-eco,die_area_um2,45416.8
amagasaki_scr-b0-eco,excepted_endpoints,8
amagasaki_scr-b0-eco,exceptions,7
amagasaki_scr-b0-eco,hold_slack_ns,0.00894
amagasaki_scr-b0-eco,max_delays_ns,1.01725
amagasaki_scr-b0-eco,period_ns,1.01725
amagasaki_scr-b0-eco,power_mw,107.51
amagasaki_scr-b0-eco,setup_slack_ns,0.000888
amagasaki_scr-b0-eco,synth_cells,62723
amagasaki_scr-b0-eco,timed_endpoints,55580
amagasaki_scr-b0-eco,wire_length_um,710927
amagasaki_scr-c0,bench_candidate_cycles,1867
amagasaki_scr-c0,cell_area_um2,9882.09
amagasaki_scr-c0,core_area_um2,34518
amagasaki_scr-c0,die_area_um2,34518
amagasaki_scr-c0,excepted_endpoints,8
amagasaki_scr-c0,exceptions,7
amagasaki_scr-c0,hold_slack_ns,0.008125
amagasaki_scr-c0,max_delays_ns,1.01725
amagasaki_scr-c0,period_ns,1.01725
amagasaki_scr-c0,power_mw,106.898
amagasaki_scr-c0,setup_slack_ns,0.02984
amagasaki_scr-c0,synth_cells,63482
amagasaki_scr-c0,timed_endpoints,55580
amagasaki_scr-c0,wire_length_um,632400
amagasaki_scr-d0,bench_candidate_cycles,1867
amagasaki_scr-d0,cell_area_um2,9925.17
amagasaki_scr-d0,core_area_um2,34518
amagasaki_scr-d0,die_area_um2,34518
amagasaki_scr-d0,excepted_endpoints,8
amagasaki_scr-d0,exceptions,7
amagasaki_scr-d0,hold_slack_ns,0.007313
amagasaki_scr-d0,max_delays_ns,1.01725
amagasaki_scr-d0,period_ns,1.01725
amagasaki_scr-d0,power_mw,45.5926
amagasaki_scr-d0,setup_slack_ns,0.029629
amagasaki_scr-d0,synth_cells,63418
amagasaki_scr-d0,timed_endpoints,55632
amagasaki_scr-d0,wire_length_um,662075
amagasaki_scr-eco,bench_candidate_cycles,1867
amagasaki_scr-eco,cell_area_um2,10061.6
amagasaki_scr-eco,core_area_um2,45416.8
amagasaki_scr-eco,die_area_um2,45416.8
amagasaki_scr-eco,excepted_endpoints,8
amagasaki_scr-eco,exceptions,7
amagasaki_scr-eco,hold_slack_ns,0.012792
amagasaki_scr-eco,max_delays_ns,1.01725
amagasaki_scr-eco,period_ns,1.01725
amagasaki_scr-eco,power_mw,107.598
amagasaki_scr-eco,setup_slack_ns,0.008684
amagasaki_scr-eco,synth_cells,63509
amagasaki_scr-eco,timed_endpoints,55576
amagasaki_scr-eco,wire_length_um,738684
