name,figure,value
windward,bench_lanes,4
windward,bench_line_cycles,520
windward,cell_area_um2,1.69478e+06
windward,core_area_um2,4.00359e+06
windward,die_area_um2,4.10587e+06
windward,excepted_endpoints,780
windward,exceptions,10
windward,hold_slack_ns,0.103186
windward,line_time_ratio,0.970149
windward,max_delays_ns,46.45
windward,period_ns,6.45
windward,power_mw,82.4961
windward,setup_slack_ns,0.392115
windward,synth_cells,80662
windward,timed_endpoints,59789
windward,wire_length_um,5.30351e+06
windward_x8,bench_lanes,8
windward_x8,bench_line_cycles,269
windward_x8,cell_area_um2,2.17127e+06
windward_x8,core_area_um2,4.80667e+06
windward_x8,die_area_um2,4.91875e+06
windward_x8,excepted_endpoints,780
windward_x8,exceptions,10
windward_x8,hold_slack_ns,0.108591
windward_x8,line_time_ratio,0.960714
windward_x8,max_delays_ns,46.45
windward_x8,period_ns,6.45
windward_x8,power_mw,118.641
windward_x8,setup_slack_ns,0.339548
windward_x8,synth_cells,114187
windward_x8,timed_endpoints,70163
windward_x8,wire_length_um,6.98728e+06
