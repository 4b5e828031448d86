name,figure,value
eider_rtt,bench_solve_cycles,36549
eider_rtt,bench_stall_beats,0
eider_rtt,cell_area_um2,18301.5
eider_rtt,core_area_um2,53187.8
eider_rtt,die_area_um2,55324.7
eider_rtt,excepted_endpoints,10599
eider_rtt,exceptions,14
eider_rtt,hold_slack_ns,0.009649
eider_rtt,max_delays_ns,13.909
eider_rtt,period_ns,0.909
eider_rtt,power_mw,124.702
eider_rtt,setup_slack_ns,0.023195
eider_rtt,synth_cells,103422
eider_rtt,timed_endpoints,87729
eider_rtt,wire_length_um,769184
