name,figure,value
windward,bench_lanes,4
windward,bench_line_cycles,520
windward,cell_area_um2,1.68376e+06
windward,core_area_um2,4.00359e+06
windward,die_area_um2,4.10587e+06
windward,excepted_endpoints,780
windward,exceptions,10
windward,hold_slack_ns,0.110241
windward,line_time_ratio,0.970149
windward,max_delays_ns,46.45
windward,period_ns,6.45
windward,power_mw,81.7232
windward,setup_slack_ns,0.423575
windward,synth_cells,81084
windward,timed_endpoints,59613
windward,wire_length_um,5.17124e+06
