name,figure,value
windward,bench_lanes,4
windward,bench_line_cycles,520
windward,cell_area_um2,1.68408e+06
windward,core_area_um2,4.00359e+06
windward,die_area_um2,4.10587e+06
windward,excepted_endpoints,766
windward,exceptions,10
windward,hold_slack_ns,0.11276
windward,line_time_ratio,0.970149
windward,max_delays_ns,46.45
windward,period_ns,6.45
windward,power_mw,82.3642
windward,setup_slack_ns,0.406094
windward,synth_cells,81055
windward,timed_endpoints,59714
windward,wire_length_um,5.26269e+06
windward_x8,bench_lanes,8
windward_x8,bench_line_cycles,269
windward_x8,cell_area_um2,2.15596e+06
windward_x8,core_area_um2,4.80667e+06
windward_x8,die_area_um2,4.91875e+06
windward_x8,excepted_endpoints,766
windward_x8,exceptions,10
windward_x8,hold_slack_ns,0.102425
windward_x8,line_time_ratio,0.960714
windward_x8,max_delays_ns,46.45
windward_x8,period_ns,6.45
windward_x8,power_mw,116.915
windward_x8,setup_slack_ns,0.326588
windward_x8,synth_cells,114710
windward_x8,timed_endpoints,70088
windward_x8,wire_length_um,6.95245e+06
