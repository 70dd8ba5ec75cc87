name,figure,value
amagasaki_scr,bench_candidate_cycles,1867
amagasaki_scr,cell_area_um2,10006.2
amagasaki_scr,core_area_um2,45416.8
amagasaki_scr,die_area_um2,45416.8
amagasaki_scr,excepted_endpoints,8
amagasaki_scr,exceptions,7
amagasaki_scr,hold_slack_ns,0.017245
amagasaki_scr,max_delays_ns,1.05007
amagasaki_scr,period_ns,1.05007
amagasaki_scr,power_mw,105.063
amagasaki_scr,setup_slack_ns,0.050032
amagasaki_scr,synth_cells,63509
amagasaki_scr,timed_endpoints,55576
amagasaki_scr,wire_length_um,727722
