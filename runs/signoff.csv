name,figure,value
eider_rtt,bench_solve_cycles,12703
eider_rtt,bench_stall_beats,0
eider_rtt,cell_area_um2,22002.5
eider_rtt,core_area_um2,58973.2
eider_rtt,die_area_um2,61222
eider_rtt,excepted_endpoints,10196
eider_rtt,exceptions,14
eider_rtt,hold_slack_ns,0.000393
eider_rtt,max_delays_ns,13.909
eider_rtt,period_ns,0.909
eider_rtt,power_mw,121.226
eider_rtt,setup_slack_ns,0.020155
eider_rtt,synth_cells,128000
eider_rtt,timed_endpoints,95961
eider_rtt,wire_length_um,896794
