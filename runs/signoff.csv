name,figure,value
eider_rtt,bench_solve_cycles,36549
eider_rtt,bench_stall_beats,0
eider_rtt,cell_area_um2,17872.7
eider_rtt,core_area_um2,49044.8
eider_rtt,die_area_um2,51097.7
eider_rtt,excepted_endpoints,10689
eider_rtt,exceptions,14
eider_rtt,hold_slack_ns,0.003108
eider_rtt,max_delays_ns,13.909
eider_rtt,period_ns,0.909
eider_rtt,power_mw,57.6772
eider_rtt,setup_slack_ns,0.029531
eider_rtt,synth_cells,104622
eider_rtt,timed_endpoints,88209
eider_rtt,wire_length_um,768107
eider_rtt_eco1,bench_solve_cycles,36549
eider_rtt_eco1,bench_stall_beats,0
eider_rtt_eco1,cell_area_um2,17777.8
eider_rtt_eco1,core_area_um2,49044.8
eider_rtt_eco1,die_area_um2,51097.7
eider_rtt_eco1,excepted_endpoints,10609
eider_rtt_eco1,exceptions,14
eider_rtt_eco1,hold_slack_ns,0.005824
eider_rtt_eco1,max_delays_ns,13.909
eider_rtt_eco1,period_ns,0.909
eider_rtt_eco1,power_mw,57.5844
eider_rtt_eco1,setup_slack_ns,0.062435
eider_rtt_eco1,synth_cells,104891
eider_rtt_eco1,timed_endpoints,88131
eider_rtt_eco1,wire_length_um,764871
